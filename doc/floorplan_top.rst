Top floorplan
=============

``iquique_cmp`` is an L-shaped block. A column on the west holds the port
logic, the two output buffers and the ``core_clk`` root. The four
partitions stand in a row along the south edge, under a strip that carries
their traffic to the column, and the north-east corner above that strip is
a notch that the block leaves empty for the front end's bandgap and ADC
reference. The die is the bounding box of the L, and the notch is kept
free by blockages.

The notch is an input. The analog layout fixes it, and its corners are
committed in ``flow/iquique_cmp/notch.txt`` (release 3.0's). The outline
script (``flow/iquique_cmp/outline.tcl``) takes the die and the column from
that file and places the partitions under it, and it stops when they, the
150 um north strip and the 20 um east strip do not fit. The top's floorplan
check holds the placed layout to the same file. The figures in this file are those of
run ``top_11``, built on the partition of run ``part_06`` (1,185.845 um
square), unless a figure names another run. Edges are snapped to the cell
site grid (0.48 um across, 3.78 um row height), so that rows and tracks line
up.

Outline
-------

With the partition width *W* and height *H*, the partitions start at
*x0* = 559.68 um (the 519.84 um column plus a channel of at most 40 um) and
repeat at the pitch *P*, the largest multiple of 0.48 um that is not over
*W* + 40 um. A 20 um strip on the east side ends the south strip and the
power lines.

The notch's corners come from ``notch.txt``. In release 3.0 they were
derived as a quarter of the bounding box: the notch's width is fixed by the
leg (the die width *D* less the column), so its height *h* followed from
*h* (*D* - 519.84) = 0.25 *D* (*L* + *h*), where *L* is the height of the
leg, from the south edge to the top of the north strip. The table gives
that rule and the values it gave, which the file now holds.

=======================  ===========================================  ==============
quantity                 rule                                         value (um)
=======================  ===========================================  ==============
partition pitch *P*      *W* + 40, snapped down                       1,225.44
die width *D*            *x0* + 3 *P* + *W* + 20, snapped up          5,442.24
leg height *L*           37.80 + *H* + 150, snapped up to a row       1,375.92
notch height *h*         quarter of the bounding box, snapped up      529.20
die height               *L* + *h*                                    1,905.12
notch area               4,922.40 x 529.20, as a share of the box     25.1%
=======================  ===========================================  ==============

Regions
-------

=============  ======================  ===========================  ===========================================
region         x (um)                  y (um)                       holds
=============  ======================  ===========================  ===========================================
column         0 to 519.84             0 to 1,905.12                uplink and AHB-Lite port logic on the west,
                                                                    output buffers, clock root, framer, lane
                                                                    inputs, rate monitor and bridge on the east
south strip    519.84 to 5,442.24      0 to 37.80 (10 rows)         ADC input buffers, ``adc_clk`` trunk
partitions     from 559.68, pitch      37.80 to 1,223.645           ``u_partition0`` to ``u_partition3``, R0
               1,225.44
north strip    519.84 to 5,442.24      1,223.645 to 1,375.92        ``core_clk`` branches, lane streams,
                                                                    configuration bus, rate level, status,
                                                                    resets and scan
notch          519.84 to 5,442.24      1,375.92 to 1,905.12         nothing
=============  ======================  ===========================  ===========================================

The channel between the column and ``u_partition0`` is 39.84 um, and the
channels between partitions are 39.595 um. Rows stop 4.8 um short of each
partition, so about 30 um of every channel can take repeaters.

The partitions are placed by query. The flow finds which top ADC bus feeds
each partition and places the partition of ``adc_bus0`` at the west end, so
that the ADC pins keep the ADC array's channel order. Every partition is
R0, so its north edge (``core_clk``, lane streams and configuration) faces
the north strip and its south edge (``adc_bus`` and ``adc_clk``) faces the
south strip.

Column
------

The two output buffers (``RM_IHPSG13_2P_512x32_c2_bm_bist``, 685.49 x
219.77 um) are turned R90, which puts their pin edge on the east. They
stand at x = 129.60 um, one above the other (y from 185.22 and from
1,035.72 um), with a 165 um gap around the west edge centre
(y = 952.56 um). The gap holds the ``core_clk`` port
buffer, the five regional gates and their enable registers. The west band
(129.6 um) keeps the port logic of the uplink to the north and of AHB-Lite
to the south, and the east band (170.47 um) holds the framer, lane inputs,
rate monitor and bridge next to the macros' pins and the strip entry.

The flow places each regional gate at 20.16 um from the west edge, in the
rows around the centre, and its enable register on the same row two sites
east of it. The floorplan check fails if a gate is more than 200 um from
the ``core_clk`` pin or from its enable register.

Ports
-----

=========================================  =====  =========================================
ports                                      edge   place
=========================================  =====  =========================================
``core_clk``, ``link_clk``, ``hclk``,      west   centre, 10.08 um apart, ``core_clk`` at
resets of core, link and hclk                     y = 952.56 um
AHB-Lite and ``irq``                       west   south part, 5.04 um pitch, ending 100 um
                                                  below the centre
``uplink_data``, ``uplink_valid``          west   north part, from 200 um above the centre
``scan_en``, ``test_mode``, scan ports     west   from 40 um above the north strip, 8.4 um
                                                  pitch
``adc_bus0`` to ``adc_bus3``               south  under each partition's own ADC pins,
                                                  bus 0 at the west, bits in order
``adc_clk``, ``adc_rst_n``                 south  centre of the channel between
                                                  ``u_partition1`` and ``u_partition2``
                                                  (channels 15 and 16)
=========================================  =====  =========================================

Ports are on Metal3 on the west edge and Metal2 on the south edge. A port
that no rule places stops the flow.

North strip
-----------

The strip is 152.275 um high, which gives 362 tracks on each of Metal3 and
Metal5 at 0.42 um, 724 horizontal tracks in all. In run ``top_02``,
301 signal nets crossed the column's east edge (lane streams, the four
read-data buses of the configuration bus, resets, status, scan and the
gated clocks), which is 42% of those tracks. The strip must show under 70%
use of Metal3 and Metal5 at global route.

Clock trunks
------------

Each trunk branch runs from its clock pin, through the regional gate for
``core_clk``, to a partition's clock pin, along the path that the trunk
script lays (below). ``make trunk-table`` reads the branches from the routed
top:

.. include:: floorplan_trunks.inc

The ``core_clk`` branch to ``u_partition3`` is the longest and sets the
trunk's insertion. The other three branches are padded to its arrival, so
that the four partition clock pins lie within 150 ps of each other.
``link_clk`` and ``hclk`` only reach the column.

The flow lays the trunks itself before the tree is built
(``flow/iquique_cmp/clock_trunk.tcl``):

#. A ``sg13g2_buf_16`` beside each of the ``core_clk`` and ``adc_clk`` pins
   drives the root net.
#. Each partition's regional gate drives a chain of ``sg13g2_buf_8``, one
   every 500 um. The chain runs east through the gap between the output
   buffers, north up the channel east of the column and along the middle
   of the north strip, and drops to the partition's ``core_clk`` pin. The
   ``adc_clk`` chains run from the port along the middle of the south
   strip.
#. The earliest branch gets a delay cell or buffer at its start, one at a
   time, until the four pins of a clock lie within 30 ps or no cell fits
   the gap. Arrivals are estimated with Metal5's resistance and
   capacitance, the layer that the long horizontal runs take.
#. The framer's regional gate drives a buffer fixed beside it, which feeds
   a branch to a tap in each cluster of the gate's loads (the column and
   the north strip). The partitions' reset stages stand beside their
   partitions, each on a branch of its own from a tap at its clock's root.
   Every other load of a root net moves behind a tap buffer next to the
   gates. The tree builder then builds trees from the taps, from
   ``link_clk`` and ``hclk``, and from every clock gate below them, and
   leaves the trunks as laid.
#. After the tree (``flow/iquique_cmp/clock_balance.tcl``), every leaf whose
   sinks span over 120 um gets a leaf buffer per 60 um cluster of them.
   Delay cells then go in front of leaf buffers, local gates and taps until
   every point of a clock arrives at one target: the mean arrival at the
   four partition pins plus the partition's mean register arrival behind
   its pin, which the partition's views record for each clock
   (``cmp_partition_slow_latency.txt``), or the latest point where one
   cannot come that early.
#. The ECO times the extracted layout at sign-off's maximum RC and pads the
   early branches of each clock again at their start, until the four
   partition pins lie within 40 ps of the latest pin, or of the arrival that
   meets the top's own registers where that is later
   (``flow/iquique_cmp/eco_trunk.tcl``). The estimate alone does not hold
   on the routed layout, where the four ``core_clk`` pins stood 370 ps apart
   before the ECO balanced them (``top_09``).

The output buffers' link_clk pins are taken off the tree while it is built
and then hang on a buffer of their own beside a leaf of the register tree,
as in the partition. Their core_clk pins stay on the framer's tree.

:doc:`clocking` gives the budgets of the trunks and the latency of every
region measured on the routed layout.

Power grid
----------

The top routes signals up to TopMetal1 and keeps TopMetal2 for power.

==========  ===============================  =================================================
layer       shapes                           joins
==========  ===============================  =================================================
Metal1      rails on every row               cells
TopMetal1   2.2 um, pitch 75.6 um            Metal1 rails by stacked vias
TopMetal1   2.2 um, pitch 25.2 um, over      the output buffers' Metal4 straps, which run east
            each output buffer               to west once the macro is turned
TopMetal2   4.0 um lines, VDD and VSS 6 um   TopMetal1 of the top and the partitions' TopMetal1
            apart, pitch 30.24 um            supply straps, and are the block's supply pins
==========  ===============================  =================================================

TopMetal2 lines stay at 4 um, under the 5 um from which the kit asks for
5 um of space along runs over 50 um, and the VDD and VSS lines of a pair
still keep 6 um. The floorplan check measures the rule on every TopMetal2
shape of the grid.

Notch
-----

The notch has no rows, a placement blockage, a routing blockage on every
routing layer and no grid shape or port. The floorplan check fails on any
cell, row, grid shape or port in it, or on a missing blockage.
