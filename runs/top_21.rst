part_10, top_21 and top_21b: both levels built on the mended sources
===========================================================================

Development build of both levels from the sources that mend review rows T9
to T12 (gap bins in the lanes, the ``lane_valid`` mask, the clear bit kept
through a core reset, the read pointer's 2.5 ns bound), the flow's
inputs as in commit ``119c6d1``, with ``make top-eco`` in a development
build folder (6 partition threads, 8 top
threads), then sign-off's slack, clocks and electrical items at the top
and slack, clocks, routing and placement at the partition
(``signoff run ... --only``).

Partition size
--------------

The first two builds of the mend stopped at the top's floorplan, because
the partition had grown past the room under the notch:

.. code-block:: text

   outline: the partitions reach 1235.870 um and the north strip needs 150.0 um, above the notch at 1375.92 um

==========================================  ==================  ==========
sources                                     synthesized area    die
==========================================  ==================  ==========
sign_07's (``77d75fd``)                     711,580 um2         1,185.815
gap fields in the lanes' sample queues      726,561 um2         1,198.07
place field shared, ``seq`` counted         709,493 um2         1,184.1
==========================================  ==================  ==========

The gap fields (flag, lower half, count and extension, 17 bits) had been
added to every entry of each lane's four-entry sample queue. The lanes now
take one 10-bit field that holds the timestamp of a position event or the
word's step, and count ``seq`` from the previous sample's, which the end
packets already kept. The partition's utilization stays the
specification's 52%.

Results
-------

=========================  ===============================================================
stage                      result
=========================  ===============================================================
part_10 global route       setup repaired from -0.616 ns (41 endpoints, the coders'
                           ``coded_count``) to +0.123 ns
part_10 sign-off items     slack, clocks, routing, placement pass; setup +0.614 ns, hold
                           +0.057 ns; cell area 469,230 um2
top_21 global route        no overflow (Metal3 31.3%, Metal5 16.3%), no setup repair needed
top_21 ECO                 round 1 -1.087 ns (33 endpoints, weak drivers on long nets),
                           round 2 -0.157 ns, round 3 +0.052 ns; hold +0.040 ns
top_21 sign-off items      slack 30 of 30 (setup +0.052 ns, hold +0.040 ns), clocks 28 of
                           28, electrical 13 of 19
=========================  ===============================================================

The electrical misses are one fanout at every corner and mode:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_trunk_67/X 9 (at most 8)

``clock_trunk.tcl`` gives each root one branch for the column and one for
each 450 um stretch of the north strip. Three stretches held only 2 or 3
sinks that the placer had put apart, which made nine branches on
``clock_trunk_67`` (the framer's regional root). The script now merges
the smallest strip cluster into its nearer neighbour until a root drives
at most eight branches.

top_21b reran the top from the clock tree with that script (the same
databases before it). The framer's root now drives eight branches, the
three small clusters merged into their neighbours:

=========================  ===============================================================
stage                      top_21b
=========================  ===============================================================
ECO                        round 1 -1.238 ns (44), round 2 -0.034 ns (1), round 3
                           +0.122 ns; hold +0.030 ns
sign-off items             slack 30 of 30 (setup +0.122 ns, hold +0.030 ns), clocks 28 of
                           28, electrical 19 of 19
``make top-port-budget``   50 of 64; the mask's path from ``u_partition2/core_rst_n`` to
                           ``lane_valid[1]`` +0.623 ns flat
=========================  ===============================================================

``make top-port-budget`` on top_21 passed 48 of 64 checks. The path that
the ``lane_valid`` mask adds through the partition is met flat: its worst,
from ``u_partition2/core_rst_n`` to ``lane_valid[1]``, has +0.272 ns of
setup slack. The groups over their top share:

.. code-block:: text

   FAIL top side core_rst_n: 3.808 ns at u_partition2/core_rst_n against 3.30 ns, flat setup slack +0.272 ns
   FAIL top side lane_valid: 3.935 ns at u_partition2/lane_valid[1] against 3.30 ns, flat setup slack +0.272 ns
   FAIL top side cfg_rdata: 4.614 ns at u_partition3/cfg_rdata[2] against 3.30 ns, flat setup slack +2.678 ns
   FAIL top side hold cfg_wdata slow: -0.241 ns past the partition SDC's minimum at u_partition3/cfg_wdata[3], flat hold slack +0.333 ns

Not run on these databases: sign-off's other items at both levels, the
release bars, the hand-off views and check, flat timing, the strict
antenna readings, IR drop, DRC and LVS.
