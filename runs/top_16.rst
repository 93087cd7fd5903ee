top_16: weak drivers on the partition-enable paths
==================================================

The signing run ``sign_03`` (commit ``7847e81``) failed the top's setup at
the slow corner with maximum RC by 0.107 ns, at the four
``u_clock_control.partition_enable`` registers. Sign-off and the ECO's last
report agree to 1 ps::

  setup/func/slow_1p08V_125C  -0.10659 ns, u_output_buffer.g_read_sync[10].u_sync.data_out$_SDFF_PN0_/Q
    to u_clock_control.partition_enable[2]$_SDFF_PN1_/D; 4 of 2138 endpoints miss, by 0.2871 ns in all

The path runs from the output buffer's synchronized read pointer in the
north strip through the occupancy compare to the enable registers beside
the regional gates at the west edge. Its capture clock is 0.42 ns earlier
than its launch clock, since the enable registers sit ahead of the gates.
One stage takes most of the time::

  Fanout  Cap     Slew    Delay   Time    Description
       1  0.091   1.634   1.342   11.643  v _4891_/Y (sg13g2_nand4_1)
       1  0.057   0.142   0.539   12.182  v wire6566/X (sg13g2_buf_4)

A ``sg13g2_nand4_1`` at x = 700 um drives 336 um of wire to the repair
buffer that the flow placed halfway to the west edge. The ECO's setup step
only sizes and swaps cells, so that every net keeps its extracted wire,
and the kit has no stronger four-input NAND. Each of the three rounds
swapped the gate's pins, predicted a pass (+0.056, +0.070 and +0.058 ns)
and read worse once routed (-0.421, -0.024 and -0.107 ns).

Fix
---

The setup step of ``flow/common/eco_repair.tcl`` (commit ``10c29cb``) now
first puts a ``sg13g2_buf_8`` beside every cell output that is under the
setup margin and has more than 0.6 ns of slew. The buffer drives the old
net and its routed wire, and only the short net from the cell to the buffer
is new. The rest of the round is unchanged.

One more round of ``flow/common/eco_rounds.py`` with that step ran on
``sign_03``'s final top database, in a scratch folder at 4 threads. It
buffered five drivers, rerouted 21 nets and needed no hold repair::

  eco_repair: _4885_/Y slack -0.076 ns slew 1.665 ns, eco_drive_buffer_0 on _0495_
  eco_repair: _4888_/Y slack -0.101 ns slew 1.709 ns, eco_drive_buffer_1 on _0496_
  eco_repair: _4891_/Y slack -0.107 ns slew 1.634 ns, eco_drive_buffer_2 on _0497_
  eco_repair: _5677_/Y slack 0.049 ns slew 1.699 ns, eco_drive_buffer_3 on _2730_
  eco_repair: _6322_/Y slack -0.004 ns slew 1.576 ns, eco_drive_buffer_4 on _0167_
  eco_rounds: round 2 timing: slow_func 0.121 ns (0), fast_func 0.066 ns (0), fast_shift 0.066 ns (0)

This time the routed result matched the prediction. ``signoff run
signoff/iquique_cmp.toml --only slack`` on that database (the rest of
``sign_03``'s files unchanged) passes 30 of 30 items:

===============================  ==============  ==============
top, sign-off                    sign_03         top_16
===============================  ==============  ==============
setup, slow, maximum RC (ns)     -0.107 (4)      +0.121
hold, worst corner (ns)          +0.066          +0.066
===============================  ==============  ==============

``--only electrical,clocks`` on the same database also passes (19 of 19 and
28 of 28 items). Not shown here: the other sign-off checks, the release run
and the own checks on this database, and a clean ``make signoff`` with the
new step. They wait for the next signing run.
