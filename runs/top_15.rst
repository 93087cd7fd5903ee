top_15: the clock tree step with the trunk's slew fixes
=======================================================

``make top-cts`` in the working build folder on top_14's placement (commit
``046d5bb`` plus the trunk and balance changes of the commit that adds this
file), twice. It was judged at the tree step with placement estimates only;
the routed layout of these scripts is the signing run's.

Cause, read on top_14's routed layout
-------------------------------------

Every clock pin over the bar sat at the end of a long unbuffered wire:

=========================================  ===========  ==========================================
pin                                        slew, typ    wire
=========================================  ===========  ==========================================
``clock_trunk_67/A`` (adc_clk)             344 ps       2.1 mm from the channel to the top's tap,
                                                        which the tree builder had moved to its sinks
``clock_trunk_560/A`` (core_clk)           268 ps       1.5 mm from the port buffer to the top's tap,
                                                        moved in the same way
``clkbuf_leaf_3_clock_trunk_115_out/A``    280 ps       1.7 mm tree net below the framer's one
                                                        strip tap
``u_bridge.cfg_valid[2]/CLK``              550 ps       1.6 mm leaf below the top's tap, shared
                                                        with a buffer, so not split
``clock_trunk_21/A`` and four more         153-172 ps   trunk stages 700 um apart
=========================================  ===========  ==========================================

Changes
-------

- Trunk stages every 500 um.
- The top's ungated ``core_clk`` sinks hang on a buffer FIRM beside the
  gates, and that buffer, the framer's root buffer and the top's adc_clk
  root feed a tap in the column and one for each 450 um stretch of the north
  strip, each on a buffered branch. No root net is given to the tree
  builder, so it moves none of them.
- The leaf split takes the sinks of leaves that also drive a buffer.
- An ungated leaf padded up to its group's arrival first gets a buffer of
  its own where its driver has other loads.

Tree step
---------

First run, without the last change::

  clock_balance: core_clk below clock_trunk_63: 243 sinks in 9 groups, ... spread 0.742 ns
  clock_balance: core_clk below u_clock_control.u_framer_gate.u_cell: 423 sinks in 23 groups, ... spread 0.641 ns

The ungated sinks stayed 0.58 ns ahead of every gated group: their pads sat
on drivers that also fed the gated groups and moved them too. Second run::

  clock_balance: core_clk points aim at 4.350 ns
  clock_balance: core_clk below clock_trunk_63: 243 sinks in 9 groups, 142 delay cells in the groups and 2 at the point, mean 4.286 ns against 4.350 ns, spread 0.182 ns
  clock_balance: core_clk below u_clock_control.u_framer_gate.u_cell: 423 sinks in 23 groups, 99 delay cells in the groups and 3 at the point, mean 4.346 ns against 4.350 ns, spread 0.094 ns
  [INFO RSZ-0032] Inserted 112 hold buffers.
  worst slack max 0.34
  worst slack min 0.06

A scratch walk of every clock tree pin of the top (3,021 pins, the
partitions as abstracts) at the tree step, with the flow's placement
estimates, found none over 231 ps at the slow corner; top_14 at the same
step gave 0.459 ns of spread below the top's tap and the clusters' points
aimed at 4.707 ns. The group means below the two points lie within 4.218 to
4.377 ns.
