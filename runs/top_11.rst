top_11: top rebuilt with long-wire repair, and its extracted-layout ECO
======================================================================

``make top-gds`` at commit a3e3b86 rebuilt the top from placement: wires
over 500 um repaired after placement, the platform's clock wire back for
the tree builder, a buffer after the framer's regional gate, scan port
buffers without brackets in their names. ``make top-eco`` then ran the ECO
of commit 57bbea6 without its root-buffer move (see below) on the routed
top: trunk balance on the extraction, 9 pad cells; 122 partition outputs
buffered; 21 macro input pins buffered; wires over 500 um, setup and hold
at both corners and shift-mode hold repaired; 229 new or resized cells
rerouted, one antenna round. The picture is the final layout without fill.

.. image:: top_11.png
   :width: 90%

Trunk and trees
---------------

Own checks (``make checks``) on the final layout, flat, both levels'
extraction, slow corner:

=====================================  =========================  ===========
figure                                 top_09                     top_11
=====================================  =========================  ===========
trunk arrivals at the partition pins   2.044 to 2.414 ns, 370 ps  2.384 to 2.408 ns, 24 ps
core_clk insertion                     3.388 to 3.992 ns          3.525 to 4.055 ns
core_clk skew                          0.604 ns                   0.530 ns
adc_clk insertion, skew                1.628 to 1.865, 0.237 ns   1.654 to 1.901, 0.247 ns
link_clk, hclk skew                    0.181, 0.132 ns            0.226, 0.119 ns
gated core_clk flops                   99.5%                      99.5%
flat setup, func, slow                 -0.017 ns                  +0.325 ns
flat hold, shift, fast                 -1.206 ns                  +0.017 ns
=====================================  =========================  ===========

The partition budget holds in all four placements (core_clk 1.345 to
1.579 ns, skew 0.232 ns; adc_clk 0.752 to 0.854 ns, skew 0.102 ns), and
the scan flush shifts every one of the 20 chains.

A first ECO of this build also moved the framer tree's root buffer back
beside its gate, from 2,027 um away in the north strip, where it stood
after the tree was built. Sign-off then found the framer's subtree about
1 ns early: setup -1.346 ns at 275 endpoints, from
u_link_core_sync.second_stage to the local gate _6378_. The move was taken
out; the cause of the buffer's position is not found.

Sign-off
--------

``signoff run signoff/iquique_cmp.toml --record`` on the final layout:

  SIGNOFF FAIL iquique_cmp (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

It took 62 minutes, 54 of them in DRC with the kit's extra rules (which
ran, since the top has under 10,000 cells of its own). drc, lvs and
levels passed, and power came to 94.7 mW. The four pending rows below were
written while it ran; ``--only slack,clocks,electrical`` with them in
place gives OPEN on all three checks, so every miss of the run stands in
``signoff/pending``.

=============  =========================================================  ==================
check          tool's line                                                pending row
=============  =========================================================  ==================
slack          setup/func/slow_1p08V_125C: -0.16614 ns, u_partition3/      yes
               cfg_rvalid to u_bridge.response_data[7]; 4 of 2136
               endpoints
slack          hold/shift/fast_1p32V_m40C: -0.078831 ns, scan_in[16] to    yes
               u_clock_control.framer_enable/SCD; 1 of 2147 endpoints
electrical     capacitance: u_clock_control.u_framer_gate.u_cell/GCLK      yes
               305.9 fF (at most 300)
clocks         slew/typ_1p20V_25C: 418.52 ps (at most 150),                yes
               u_reset_control.partition_adc_reset_n[1]/CLK; 18 of 898
=============  =========================================================  ==================

Passed: structure, equiv, rtl, crossings, placement, parasitics, antenna,
grid, ir (fed at the 217 TopMetal2 strap ends), power, corners,
constrained, exceptions, sdc, bench, gatesim, coverage, mutants, macros,
routing, lvs, drc, levels and goals.
