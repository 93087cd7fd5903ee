top_19: the top with its port modules through global route
==========================================================

Development runs of the top from synthesis on release 4.0's sources, built
on release 3.1's partition views (sign_06's), at 8 threads in a dev build
with make's ``-o partition-views``, to find why top_18 stopped at global
route (review row L18). Three runs, each from synthesis:

===========  ==================================================================  ========================================
run          change                                                              result
===========  ==================================================================  ========================================
top_19a      rate monitor compares registered one edge ahead (first form, the    first global route overflows: 26 gcell
             thresholds' next values from the bridge); port cells spread evenly   edges, 4 tracks at most, in the south
             over their boxes; each pad's nets estimated alone in the balance     strip beside u_partition0 (GRT-0116);
                                                                                 3,123,532 um of wire
top_19b      tie cells moved beside their loads (``tie_place.tcl``); clock wires  first global route: no overflow,
             estimated as Metal5 in the balance; thresholds moved into the rate   2,044,281 um; hold -2.27 ns at
             monitor (commit ``c6537e1``)                                        ``u_bridge.rate_wdata[0]``, stopped
top_19c      the bridge's write data register listed under its new name in both  global route done, no overflow, no
             SDCs (``418f42c``)                                                   setup repair; setup +0.30 ns,
                                                                                 level_copy[0] +0.45 ns
===========  ==================================================================  ========================================

Level copies
------------

In top_18c the copies of the rate level in the port modules loaded the
rate monitor's whole next-level logic (Gray decode, subtract, six compares
and the hysteresis rule, 4.1 ns at the slow corner after placement) and the
4.5 mm wire to u_partition3's module in one cycle. The rate monitor now
registers the threshold compares one edge ahead, from the values that the
write pointer, the thresholds and the read pointer's second synchronizer
stage take at the next edge. The stage either keeps its value or takes the
next Gray code, so both outcomes are compared, and the next edge picks one
by comparing the stage with the registered next code. ``cmp_rate_check``
asserts in every bench run that the stage takes no third value.

- ``make bench``: top bench 18 of 18 items, lock and design pass.
- ``make rate-bound``: 12 runs pass, worst 5 core edges against the bound
  of 6 (levels and backpressure_lane_sweep), margin 1, as before.
- ``make port-stages``: every run passes.

The first form took the thresholds' next values from the bridge and renamed
the monitor's threshold ports. The rate-bound probe then bound undriven
implicit nets for ``rate_up`` and ``rate_down`` and reported a worst case of
1 core edge over 12 passing runs instead of failing. The probes' bind files
now set ``default_nettype none``; on that RTL the probed build stops
(``Signal definition not found, and implicit disabled ... 'rate_up'``), and
the thresholds moved into the rate monitor, where the probe finds them.

Tie cells
---------

The floorplan's tie repair put every new tie cell where the netlist's one
tie cell stood (12.1, 0.6 um), and global placement left many of them far
from their loads. In top_19a's placed database 867 of the 2,153 tie cells
that it lists stood over 50 um from their load, those of the output
buffer's SRAM BIST pins up to 3,776 um away, and 40 of them piled up at
x = 560 to 580 um, y = 0 to 40 um, where the first global route overflowed.
``tie_place.tcl`` now moves each tie cell to the middle of its loads, or just
outside the macro edge that holds a macro pin::

  tie_place: 3362 tie cells moved beside their loads, 1175 of them had stood over 50 um away

The next global route had no overflow and a third less wire (2.04 m against
3.12 m). The partition's flow does not move its tie cells: the placed
database of release 4.0's partition (built from ``1cac15c``) has 288 over
50 um, all at its SRAMs' pins, at most 303 um away. That is listed as open.

Clock balance
-------------

A fresh timing of top_19a's clock-tree database, with clock wires estimated
as Metal5, put the port modules' registers at 3.52 ns (u_partition3's)
to 4.12 ns (u_partition0's), where the balance had printed 4.34 ns: the
balance ran on the platform's clock wire, which the tree builder needs for
its leaves, and with it the strip's long branches read 0.6 to 0.85 ns slower
than with Metal5. Global route confirmed the early arrivals (top_18c's
-0.416 ns at level_copy[0] against -0.44 ns in the fresh timing). The
balance now estimates clock wires as Metal5, as the trunk script does::

  clock_balance: core_clk points aim at 3.832 ns
  clock_balance: core_clk below clock_trunk_37: 90 sinks in 5 groups, 20 delay cells in the groups and 1 at the point, mean 3.818 ns against 3.832 ns

A fresh timing of top_19c's tree database (slow corner, Metal5 clock
wires, full estimate) read each point's mean within 40 ps of what the
balance printed: column 3.840 (printed 3.801), framer gate 3.789 (3.785),
port modules 3.823, 3.861, 3.790 and 3.833 ns (3.791, 3.821, 3.779,
3.818). The balance now estimates only the nets that each pad changed
(``est::estimate_parasitic_net``), where it ran a full estimate and timing
update for each pad; the clock-tree stage took 54 s (top_18c: about an
hour, 3,570 s of it in the balance). The column's point took 518 delay cells
(top_18c 294), since with Metal5 its short branches arrive earlier against
the partitions' target.

Correction from release 4.0's run (sign_07)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Metal5 estimate was the wrong one. On sign_07's routed top, before the
ECO (``6_0_pins.odb``), the mean clock arrival of each group at the slow
corner reads, with Metal5's clock wire, with the platform's, and from
sign-off's maximum-RC extraction (``max.spef`` of the ECO's first round):

=============================  ========  ========  ==========
sinks                          Metal5    platform  extracted
=============================  ========  ========  ==========
``u_framer``                   3.775     4.096     4.096
lane inputs (280)              3.751     4.220     4.261
``g_port[0].u_port``           4.241     4.540     4.565
``g_port[3].u_port``           3.786     4.629     4.708
``u_rate_monitor``             3.882     4.055     4.115
``u_partition2/core_clk`` pin  2.145     2.784     2.977
=============================  ========  ========  ==========

The platform's wire tracks the extraction within 0.08 ns on every group
but the trunk's pin of ``u_partition2`` (which the ECO's trunk step balances
on the extraction). The early port modules of top_18 were an effect of the
global router's parasitics, which the repair at global route reads. The
balance on Metal5's wire left the routed column's groups up to 0.77 ns
apart and ``u_framer.write_data[19]`` 1.664 ns short of setup in the ECO's
first round. Commit ``3befd58`` puts the balance back on the platform's
wire and keeps the per-net estimates.

Global route
------------

top_19c, first global route and after the repair::

  Metal3          297104         90909           30.60%             0 /  0 /  0
  Metal5          551115         94009           17.06%             0 /  0 /  0
  Total          1516510        246037           16.22%             0 /  0 /  0
  [INFO RSZ-0046] Found 39 endpoints with hold violations.
      final |       0 |      39 |            0 |    +0.0% |   0.101 |   0.000 | ...

The repair found no setup endpoint below its 0.15 ns margin. A fresh timing
of the routed-globally database with global-route parasitics (slow corner)::

  worst slack max 0.30
  worst slack min 0.23
  u_clock_control.partition_enable[3]$_SDFF_PN1_/D     0.30 (MET)
  g_port[3].u_port.level_copy[0]$_DFF_P_/D             0.45 (MET)

The picture ``runs/top_19_strip.png`` (``make top-strip-picture``) shows
the north strip of top_19c's placement with the port modules' cells
highlighted.

Not run here: detailed routing, the ECO and sign-off on these databases;
the release run (sign_07) builds them on release 4.0's own partition.
