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
check holds the placed layout to the same file. Edges are snapped to the
cell site grid, so that rows and tracks line up.

The outline, region, column, power grid, port and north strip tables are
read from a signing run's routed top by ``make floorplan-tables``
(``FLOORPLAN_RUN`` names the run), and each of them names its run. The
other figures in this file are settings of the flow's scripts, or name the
run they come from.

Outline
-------

With the column width *C* and the partition width *W* and height *H*, the
partitions start at *x0*, which is *C* plus a channel of at most 40 um, and
repeat at the pitch *P*, the largest multiple of the site width that is not
over *W* + 40 um. A strip of at least 20 um on the east side ends the south
strip and the power lines.

The notch's corners come from ``notch.txt``. In release 3.0 they were
derived as a quarter of the bounding box. The notch's width is fixed by the
leg (the die width *D* less the column), so its height *h* followed from
*h* (*D* - *C*) = 0.25 *D* (*L* + *h*), where *L* is the height of the leg,
from the south edge to the top of the north strip. The table gives each
rule beside the value that the routed top holds. For the partition of
release 3.0 the rules give the values of the table, and ``notch.txt`` now
holds them.

.. include:: floorplan_outline.inc

Regions
-------

.. include:: floorplan_regions.inc

The channels row gives the channel west of the first partition and those
between partitions. Rows stop 4.8 um short of each partition, so about
30 um of every channel can take repeaters.

The partitions are placed by query. The flow finds which top ADC bus feeds
each partition and places the partition of ``adc_bus0`` at the west end, so
that the ADC pins keep the ADC array's channel order. Every partition is
R0, so its north edge (``core_clk``, lane streams and configuration) faces
the north strip and its south edge (``adc_bus`` and ``adc_clk``) faces the
south strip.

Column
------

The two output buffers are turned R90, which puts their pin edge on the
east, and stand one above the other. The flow sets them 170 um or more from
the column's east edge and leaves at least 160 um between them around the
west edge centre, snapped to the site and row grid:

.. include:: floorplan_column.inc

The gap holds the ``core_clk`` port buffer, the five regional gates and
their enable registers. The west band keeps the port logic of the uplink to
the north and of AHB-Lite to the south, and the east band holds the framer,
lane inputs, rate monitor and bridge next to the macros' pins and the strip
entry.

The flow places each regional gate at 20.16 um from the west edge, in the
rows around the centre, and its enable register on the same row two sites
east of it. The floorplan check fails if a gate is more than 200 um from
the ``core_clk`` pin or from its enable register.

Ports
-----

The pin script (``flow/iquique_cmp/pins.tcl``) places the ports by rule.
The clocks and their resets sit at the west edge centre, ``core_clk`` in
the middle. AHB-Lite and ``irq`` fill the south part of the west edge up to
100 um below the centre, the uplink starts 200 um above it, and the scan
ports start 40 um above the north strip. Each ADC bus sits under its own
partition's ADC pins, bus 0 at the west and bits in order, and ``adc_clk``
with ``adc_rst_n`` sits in the channel between the second and third
partitions (channels 15 and 16). West edge ports are on Metal3 and south
edge ports on Metal2, and a port that no rule places stops the flow. The
table gives each group as the routed top holds it, measured against its
rule:

.. include:: floorplan_ports.inc

The AHB-Lite group ends one pitch short of the 100 um line, because the
script starts the group as many pitches below that line as it has pins.

North strip
-----------

The strip carries the lane streams, the four read-data buses of the
configuration bus, resets, status, scan and the gated ``core_clk``
branches from the column to the partitions, on Metal3 and Metal5. The
table gives its tracks, the routed nets that cross the column's east edge
inside it, and the global route's use of both layers:

.. include:: floorplan_strip.inc

The strip must show under 70% use of Metal3 and Metal5 at global route.
Averaged over the strip both layers are well under it. At the strip's west
end the Metal5 guides stay under 70% of the tracks but take more than 70%
of what the layer adjustment of ``fastroute.tcl`` leaves to global route.
These figures are estimated from the guides. The global router's own
figures cover the whole block only (its log, ``5_1_grt.log``), and its
congestion report lists only the gcells that overflow, so neither gives
the strip. For the ECO'd top of release 3.1 the guides are those of release
3.0's global route, because the ECO's incremental global route writes no
guide file.

Port modules
------------

Each partition's port module (``g_port[p].u_port``, see
:doc:`specification`) holds the top's first register of every ``core_clk``
path to and from that partition, so it stands in the strip right above the
partition's north-edge pins. After global placement,
``flow/iquique_cmp/port_place.tcl`` finds the module's cells by name, puts
them in a placement region of their own and spreads them over its rows, and
every later placement keeps them there. The region spans the x range of the
partition pins that the module drives or reads, 20 um wider on each side
and widened further until the cells fill at most 30% of its rows. It runs
from the first row above the partitions to 8 um below the trunk lane in the
strip's middle, which stays free for the trunk buffers and the strip's long
wires. The top's floorplan check fails if any cell of a module stands
outside the strip above its own partition (``port modules``; ``make
top-bad-input`` shows it failing on a strip of 2 um).

The module's registers on the partition's gated clock hang on a tap at the
end of that partition's ``core_clk`` branch (see `Clock trunks`_), and its
registers on the ungated ``core_clk`` on the strip taps of the top's own
tree. Both are balanced to the partition's registers like every other top
sink.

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
   registers of the partition's port module that run on its gated clock
   hang on a tap fed from the chain's last net, at the centre of their
   pins, which roots a tree of its own. The ``adc_clk`` chains run from the
   port along the middle of the south strip.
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
   early partition pins of each clock again, until the four lie within
   40 ps of the latest pin, or of the arrival that meets the top's own
   registers where that is later (``flow/iquique_cmp/eco_trunk.tcl``). A
   ``core_clk`` pin gets a ``sg13g2_buf_8`` of its own on its branch's last
   net, which also clocks the port module's gated registers, and the pads
   go in front of that buffer; an ``adc_clk`` branch is padded at its
   start. The ECO then pads each of the top's own ``core_clk`` groups, on
   the root and on each branch's last net, at its start and at its early
   leaves, until it arrives with the partitions' mean register arrival.
   The estimate alone does not hold on the routed layout, where the four
   ``core_clk`` pins stood 370 ps apart before the ECO balanced them
   (``top_09``).

The output buffers' link_clk pins are taken off the tree while it is built
and then hang on a buffer of their own beside a leaf of the register tree,
as in the partition. Their core_clk pins stay on the framer's tree.

:doc:`clocking` gives the budgets of the trunks and the latency of every
region measured on the routed layout.

Power grid
----------

The top routes signals up to TopMetal1 and keeps TopMetal2 for power. The
grid (``flow/iquique_cmp/pdn.tcl``) contains these lines:

- Metal1 rails on every row, which feed the cells.
- TopMetal1 columns, joined to the Metal1 rails by stacked vias.
- Denser TopMetal1 columns over each output buffer. They cross the macro's
  Metal4 straps, which run east to west once the macro is turned.
- TopMetal2 lines in VDD and VSS pairs. They join the top's TopMetal1 and
  the partitions' TopMetal1 supply straps, and they are the block's supply
  pins.

.. include:: floorplan_grid.inc

In release 3.0's top (runs sign_05 and sign_06) the grid step also laid single TopMetal1 lines in three
of the channels between partitions and in the east strip, off the columns'
pitch. The second table lists them.

TopMetal2 lines are kept narrower than 5 um, the width from which the kit
asks for 5 um of space along runs over 50 um, and the two lines of a pair
are still spaced by more than 5 um. The floorplan check measures the rule
on every TopMetal2 shape of the grid.

Notch
-----

The notch has no rows, a placement blockage, a routing blockage on every
routing layer and no grid shape or port. The floorplan check fails on any
cell, row, grid shape or port in it, or on a missing blockage.
