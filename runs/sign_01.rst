sign_01: the first make signoff from a clean clone
=================================================

One command on a fresh clone of commit ``5ed6d2d`` with an empty build
folder, no stage marked done by hand::

  make -j4 signoff release SIGNOFF_CORES=4

started at 18:59 UTC. The flow's thread counts are the committed ones (6
for the partition, 8 for the top), sign-off ran with ``-j 4``.

What went wrong with the command itself
---------------------------------------

- ``release`` of that commit passed ``--record`` to the release runs, which
  signoff refuses (``SIGNOFF ERROR: CI and releases compare figures with the
  record; write it in a run of your own``). Both release runs stopped at
  once, and the failing ``release`` target then kept make from starting
  ``signoff-checks`` after the top's sign-off. ``make signoff-checks`` was
  started by hand in the same clone at 21:33, while the top's sign-off ran;
  its stages were all up to date. Commit ``8b53596`` mends the target. No
  release run was made on this layout.
- No lock folder stood beside the clone when the partition's sign-off ran,
  so its ``lock`` item read N/A; one was linked in before the top's run,
  which compared the lock.
- ``make clock-regions`` failed on this layout: a pad cell now stands
  between the root and the framer's regional gate, and the script looked
  for the gates on the root net alone. It was run again by hand with the
  script of the commit that adds this record.

Stage times
-----------

=========================  ===============  ========
step                       end (UTC)        minutes
=========================  ===============  ========
partition, synthesis       18:59
partition, tree            19:04            5
partition, detailed route  19:53            49
partition, ECO and views   20:08            15
top, placement             20:13            5
top, tree                  20:36            23
top, detailed route        21:07            27
top, ECO                   21:27            20
partition sign-off         21:03            55
top sign-off               22:21            54
=========================  ===============  ========

Verdicts
--------

Partition::

  FAIL  crossings    4 of 5 items passed, 1654 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_buffer.read_pointer[9] (core_clk) to u_buffer.g_pointer_sync[9].u_read_gray.first_stage (adc_clk)
  FAIL  electrical   15 of 19 items passed, 1493 s
        fail capacitance/func/slow_1p08V_125C: 3 pins over; worst g_lane[1].u_lane.u_coder.u_state_memory.u_macro/B_DOUT[11] 71.81 fF (at most 64), ...B_DOUT[13] 69.75 fF
        fail capacitance/func/typ_1p20V_25C: 1 pins over; worst ...B_DOUT[11] 64.58 fF (at most 64)
  PASS  slack        30 of 30 items passed
  PASS  clocks       16 of 16 items passed
  SIGNOFF FAIL cmp_partition (not signed off): 26 passed; failed: crossings, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
  figures: setup +0.624 ns, hold +0.043 ns, 22.2 mW, IR drop 0.05%, 0 DRC, 19,160 cells at synthesis

Top::

  PASS  lock         2 of 2 items passed
  PASS  crossings    5 of 5 items passed
  PASS  electrical   19 of 19 items passed
  FAIL  slack        29 of 30 items passed, 1199 s
        fail setup/func/slow_1p08V_125C: -0.029079 ns (at least 0), g_lane[7].u_lane_input.count[1]$_SDFF_PP0_/Q to u_framer.write_data[21]$_SDFFE_PN0P_/D; 1 of 2138 endpoints miss, by 0.02908 ns in all
  PASS  clocks       28 of 28 items passed, 1335 s
  PASS  drc          3 of 3 items passed, 3102 s
  PASS  mutants      2 of 2 items passed, 3214 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail cmp_partition: build/signoff/cmp_partition/report.json says FAIL
  SIGNOFF FAIL iquique_cmp (not signed off): 28 passed; failed: slack, levels; not applicable: frozen, rebuilt, faults, record
  figures: setup -0.029 ns, hold +0.067 ns, 97.4 mW, IR drop 0.32%, 0 DRC, clock pin slew 61.5 ps,
           4,123 top cells at synthesis, mutants 26 of 30 and 19 of 20, coverage 99.27% and 97.71%

The make command ended at 22:21 (3 h 22 min) with exit status 2; the
signing figures of ``runs/signoff.csv`` are this run's.

The two misses of the partition
-------------------------------

- Crossings: synthesis keeps one register for the read pointer's binary top
  bit and its Gray code's top bit, which are equal, as it already did for
  the write pointer (listed). The crossing entry now names
  ``u_buffer.read_pointer[9]`` too; ``signoff run --only crossings`` on the
  same netlist (identical to this run's, rebuilt in the working folder)
  passes.
- Electrical: three outputs of one coder lane's state memory drive up to
  71.81 fF at the slow corner's maximum RC, against the SRAM's 64 fF. The
  partition's ECO buffers pins only and never times the layout at
  sign-off's RC. The ECO's timing rounds now count slew and load misses at
  the slow corner's RC as failing (``flow/common/eco_rounds.py``), so that
  the setup step's ``repair_design`` mends them. Run on this partition in
  the working folder, the rounds saw exactly these 3 pins, but the routing
  session after the repair (212 cells) left the buffered port net
  ``status_pending`` without a wire and stopped. A second trial held the
  port nets from repair and routed (203 cells), but its next extraction
  still counted the 3 load misses and one slew miss: ``repair_design``
  does not mend these SRAM outputs. The partition's ECO does not use the
  rounds. Open.

The top's miss
--------------

The ECO's two timing rounds left setup at -0.029 ns on one endpoint
(``g_lane[7].u_lane_input.count[1]`` to ``u_framer.write_data[21]``), which
sign-off and the flat check both read:

=====  ===========================  ================  ================
round  setup, func, slow, max RC    hold, func, fast  hold, shift, fast
=====  ===========================  ================  ================
1      -1.028 ns, 59 endpoints      +0.071 ns         -0.893 ns, 26
2      -0.559 ns, 55 endpoints      +0.066 ns         +0.066 ns
3      -0.029 ns, 1 endpoint        +0.067 ns         +0.067 ns
=====  ===========================  ================  ================

A third repair round, run in a scratch folder on this ECO's database with
the same script, took it to +0.073 ns with hold at +0.067 ns and no slew or
load miss at the slow corner; the ECO now runs at most three rounds.

Clock slew
----------

The project's clock slew check passes at every corner and mode, on 32,451
tree pins of both levels flat (top_14: 549.8 ps at typical)::

  clock_slew: PASS slew func slow: worst 173.9 ps at clkbuf_0_link_clk/A (bar 231 ps), 0 of 32451 clock tree pins over
  clock_slew: PASS slew func typ: worst 111.2 ps at clkbuf_0_link_clk/A (bar 150 ps), 0 of 32451 clock tree pins over
  clock_slew: PASS slew func fast: worst 78.7 ps at clock_trunk_54/A (bar 98 ps), 0 of 32451 clock tree pins over

The project's own checks
------------------------

=============================  ======  =====================================================
check                          result  figure
=============================  ======  =====================================================
scan flush, partition and top  pass    4 and 20 chains, every bit at its traced length
flat timing                    fail    33 of 34; setup func slow core_clk -0.029 ns
clock tree                     fail    9 of 10; core_clk skew 0.837 ns (at most 0.7), earliest
                                       ``u_bridge.cfg_valid[2]`` at 3.916 ns, partitions' latest 4.753 ns
partition budgets              fail    core_clk skew 0.383 ns in all four (at most 0.35),
                                       insertion 1.508 to 1.891 ns; adc_clk pass
clock slew                     pass    see above
TopMetal2 spacing              pass    0 wide parts
utilization and channels       pass    north strip 13.2%, column 8.0%
four-state run                 pass
rate bound                     pass    bad input fails as expected
hand-off views                 pass    every view; bad input fails as expected
long top nets                  177 over 2 mm, worst slack +0.037 ns (2,025 um)
clock regions                  see ``doc/clocking.rst`` (run by hand, see above)
=============================  ======  =====================================================

Every bad-input run failed as expected.
