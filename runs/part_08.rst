part_08: antenna diodes at the partition's SRAM inputs
=====================================================

``make antenna-strict`` (commit ``ac5671a``, see run top_17) reads each
gate's cumulative antenna ratio with only the diffusion that already joins
the net at that metal. On the partition of run sign_03 (commit
``7847e81``)::

  antenna_strict: 8 gates over 200 at some metal, 2 over 220
  antenna_strict: FAIL cumulative metal ratio: 2 gates over 220, 6 between 200 and 220

All 8 markers are gates inside the two lanes' state memories
(``g_lane[0]`` and ``g_lane[1]`` ``u_coder.u_state_memory``,
``RM_IHPSG13_2P_512x16_c2_bm_bist``), 205.6 to 225.0, mostly Metal2 and
Metal4 (the worst: Metal2 61.5, Metal4 160.9). The kit's deck in sign-off
passes them, as does OpenROAD's repair.

First attempt: diodes alone
---------------------------

``flow/common/eco_diodes.tcl`` (an ``sg13g2_antennanp`` beside every SRAM
input pin) ran on sign_03's final partition database, in a scratch folder
at 2 threads, through ``flow/common/eco_pin_buffers.tcl`` with no pin
buffers and with OpenROAD's antenna repair after the reroute::

  eco_diodes: 680 diodes at SRAM inputs, 0 at cells that partition outputs drive
  eco_pin_buffers: 687 new or resized cells
  [INFO ANT-0002] Found 0 net violations.

On the GDS streamed as the flow streams it, the check passes::

  antenna_strict: PASS cumulative metal ratio: 0 gates over 220, 0 between 200 and 220
  antenna_strict: PASS other antenna rules: 0 markers

``signoff run signoff/cmp_partition.toml --only
antenna,slack,clocks,electrical,routing,placement,size`` on that layout::

  PASS  size, placement, antenna, routing (6 of 6), slack (30 of 30), clocks (16 of 16)
  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst
          g_lane[1].u_lane.u_coder.u_state_memory.u_macro/B_ADDR[8] 0.6916 ns (at most 0.5952),
          g_lane[1].u_lane.u_coder.u_state_memory.u_macro/A_ADDR[4] 0.5981 ns (at most 0.5952)
  figures: setup_slack_ns=0.59615 hold_slack_ns=0.037731    (sign_03: 0.644 and 0.043)

Every SRAM input's slew at sign-off's slow corner with maximum RC, before
and after (sign-off's own extraction of each layout): the mean rose by
8 ps, but the reroute of lane 1's state memory inputs, whose pins face
the lane's logic from 250 um away, raised five pins by 0.15 to 0.33 ns::

  +0.328 g_lane[1]...u_state_memory.u_macro/B_ADDR[8] 0.363 -> 0.692
  +0.227 g_lane[1]...u_state_memory.u_macro/A_DIN[5]  0.297 -> 0.525
  +0.210 g_lane[1]...u_state_memory.u_macro/B_ADDR[5] 0.294 -> 0.504
  +0.164 g_lane[1]...u_state_memory.u_macro/A_ADDR[4] 0.435 -> 0.598
  +0.148 g_lane[1]...u_state_memory.u_macro/B_ADDR[2] 0.378 -> 0.526

The diode step alone is therefore not enough at the partition.

Second attempt: diodes, then pin buffers on the new extraction
--------------------------------------------------------------

The partition's ECO (``flow/cmp_partition/flow.mk``) now runs the pin
buffer pass twice: the first with the diodes, then an extraction of the
result, then a second pass that buffers every SRAM pin over 0.45 ns on
that extraction (new cells named ``eco_pin_buffer_2_N``). Run in a scratch
checkout with sign_04's partition base results (the base stages were up
to date there, so only the ECO stage and the views ran again), at the
flow's 6 threads, 58 minutes for the ECO stage::

  first pass   2 SRAM pins over 0.45 ns and 5 SRAM outputs over 44 fF buffered, 680 diodes;
               OpenROAD's antenna check found 1 net after the reroute, one repair round, then 0
  second pass  8 SRAM pins over 0.45 ns on the new extraction buffered (lane 1's state memory,
               0.470 to 0.658 ns, B_ADDR[8] and A_ADDR[4] among them), 1 output over 44 fF
  pads         eco_clock_pads: core_clk window 0.3834 -> 0.3048 ns (limit 0.33); slow_func 0.5930 ns,
               fast_func 0.0420 ns, fast_shift 0.0420 ns (88 pads; sign_03 had 91)

On that layout (its own GDS, 3 threads)::

  antenna_strict: 0 gates over 200 at some metal, 0 over 220
  antenna_strict: PASS cumulative metal ratio: 0 gates over 220, 0 between 200 and 220
  antenna_strict: PASS other antenna rules: 0 markers

``signoff run signoff/cmp_partition.toml --only
antenna,slack,clocks,electrical,routing,placement,size``, then ``--only
drc,lvs``::

  PASS  size, placement, antenna, routing (6 of 6), electrical (19 of 19), slack (30 of 30), clocks (16 of 16)
  figures: setup_slack_ns=0.5929 hold_slack_ns=0.042057
  PASS  lvs          11 of 11 items passed, 848 s
  PASS  drc          3 of 3 items passed, 1991 s

The partition's timing views change with it, so the top must be built
again on them. Not shown here: the other sign-off checks, the own checks,
the top on these views, and a clean ``make signoff`` with the step.
