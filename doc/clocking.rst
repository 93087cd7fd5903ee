Clock trunk plan
================

``iquique_cmp`` has four clocks, and each enters the block once. ``core_clk``
reaches the four partitions through a planned trunk of regional gates and
buffered branches, which the flow lays before the tree builder runs.
``adc_clk`` has a smaller trunk of its own along the south strip.
``link_clk`` and ``hclk`` stay in the top column, and the tree builder
builds them from their ports.

The measured tables come from run ``sign_09``, which built release 4.1's
layouts (``runs/sign_09.rst``), and each names its run.

Trunks
------

core_clk
~~~~~~~~

The trunk is laid by ``flow/iquique_cmp/clock_trunk.tcl`` after placement.
``flow/iquique_cmp/clock_root.tcl`` has already placed the regional gates,
and ``flow/iquique_cmp/clock_balance.tcl`` pads the top's own groups once the
trees are built. The places are those of :doc:`floorplan_top`, and the
length, buffers and pad cells of every branch are in its trunk table.

#. A ``sg13g2_buf_16`` beside the ``core_clk`` pin drives the root net.
#. Five regional gates (``sg13g2_slgcp_1``) sit on the root next to the
   west edge, in the rows around the pin. Each enable register stands on its
   gate's row, just east of it. There is one gate for each partition
   (``u_clock_control.g_partition_gate[p]``) and one for the lane inputs,
   framer and output-buffer write logic (``u_clock_control.u_framer_gate``).
#. Each partition gate drives a branch of ``sg13g2_buf_8``, one every
   500 um (at 700 um a stage read up to 172 ps of slew at typical on the
   routed ``top_14``, over the 150 ps bar). The branch runs east through the
   gap between the output buffers, north up the channel east of the column,
   east along the middle of the north strip and down to the partition's
   ``core_clk`` pin at the centre of its north edge.
#. The nearer branches get pad cells at their start from the trunk script,
   on placement estimates, until the four pins lie within 30 ps. The ECO
   times the extracted layout at sign-off's maximum RC and pads the early
   ``core_clk`` pins again until they lie within 40 ps of the latest pin or
   of the top's own register arrival. Since each branch's last net also
   clocks its port module's gated registers, the ECO gives the pin a
   ``sg13g2_buf_8`` of its own on that net and puts its pads in front of
   that buffer, so that they delay the pin alone. The ``adc_clk`` pins'
   branches carry nothing else and are padded at their start.
#. The top's regional gate drives a ``sg13g2_buf_8`` on the first free sites
   beside it, placed FIRM so that the tree builder leaves it there. The
   buffer feeds one buffered branch to a tap in each cluster of the gate's
   loads: one in the column (the output buffers' write logic) and one for
   each stretch of at most 450 um of the north strip (the lane inputs and
   the framer, which the placer puts between their partitions and the
   column). Each tap roots a tree of its own. With one tap for the whole
   strip the tree builder left nets of 1.7 mm and leaves at 550 ps
   (``top_14``).
#. A second tap at the root carries the four partitions' core reset stages,
   each of which stands two rows above its partition beside the
   partition's ``core_rst_n`` pin, on a branch of its own along the north
   strip.
#. The root's last load is a buffer for the top's other ungated
   ``core_clk`` sinks (the enable registers, the synchronizers, the bridge
   and the rate monitor), FIRM beside the gates, which feeds taps in its
   column and strip clusters in the same way. Left on a plain tap, the tree
   builder moved that tap 1.5 mm into the north strip, onto an unbuffered
   wire from the port buffer (``top_14``).

After the tree builder has run, ``flow/iquique_cmp/clock_balance.tcl``
splits every leaf whose sinks span more than 120 um: each 60 um cluster of
its sinks gets a leaf buffer of its own, on a branch with a buffer every
300 um where the cluster lies far from the leaf's driver. A buffer on such a
leaf stays where it is. It then brings the leaves of each gated group to the
group's latest leaf, pads the ungated leaves and the groups to the latest
group (an ungated leaf that shares its driver with other loads first gets a
buffer of its own, so that its pads delay only its sinks), and brings every point (the taps and the top's regional
gate) to one arrival: the partitions' mean register arrival, or the latest
point where one cannot come that early. The ECO then times the extracted
layout at sign-off's maximum RC. It pads the partition branches to the
latest pin, and pads the top's own ``core_clk`` groups (the framer's group
after its regional gate, and the ungated group) to the partitions' mean
register arrival.

adc_clk, link_clk and hclk
~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``sg13g2_buf_16`` beside the ``adc_clk`` pin (south edge, in the channel
between ``u_partition1`` and ``u_partition2``) drives four branches along
the middle of the south strip, one to each partition's ``adc_clk`` pin,
padded to one arrival. A fifth branch
climbs the same channel into the north strip to a tap at the centre of the
top's other ``adc_clk`` sinks, and a sixth branch from a tap beside the port carries the
partitions' adc reset stages, each beside its partition's ``adc_rst_n``
pin, on a branch of its own.

``link_clk`` and ``hclk`` enter at the west edge centre beside ``core_clk``
and drive trees that the tree builder makes, through the local gates of the
RTL's enables.

Budgets
-------

The specification limits insertion, from the block's clock port to any flop
or SRAM clock pin, to 5.1 ns for ``core_clk`` and ``adc_clk`` and to 3.0 ns
for ``link_clk`` and ``hclk``. The plan shares each limit out along the
clock's path.

=============  ===========  ============  ===============  ========
clock          limit (ns)   trunk (ns)    partition (ns)   left
=============  ===========  ============  ===============  ========
``core_clk``   5.1          2.6           2.2              0.3
``adc_clk``    5.1          1.6           1.8              1.7
``link_clk``   3.0          top only                       3.0
``hclk``       3.0          top only                       3.0
=============  ===========  ============  ===============  ========

The trunk share runs from the port to the partition's clock pin, and the
partition share from that pin to the partition's registers. The top's own
sinks are balanced to the partitions' registers, so they take no share of
their own, and the 0.3 ns left of the ``core_clk`` limit covers their spread
above that mean. The limits also bound the on-chip variation that sign-off
adds. A partition and the top share only the port buffer of ``core_clk``, so
the 5% late and early derates act on about 4 ns of clock path on each side,
about 0.4 ns between launch and capture.

Skew is at most 0.7 ns in each domain, over every flop and SRAM clock pin of
the top and the four partitions. The plan splits it into three shares that
add to the limit:

=================================================  ==========
share                                              skew (ns)
=================================================  ==========
between the four partition clock pins              0.15
inside a partition                                 0.35
the top's own sinks against the partitions' mean   0.2
total                                              0.7
=================================================  ==========

The first share is the trunk window: the four ``core_clk`` arrivals at the
partition pins must lie within 150 ps of each other. The partition's own
budget, 2.2 ns of insertion and 0.35 ns of skew for ``core_clk`` (1.8 ns and
0.35 ns for ``adc_clk``), is measured once on the hardened partition and must
hold in all four placements. The partition's port budgets count from its
mean register arrival, and the partitions are interchangeable, so the window
and the partition share together keep every partition-to-top path within
the 0.35 ns of port register skew that ``constraints/cmp_partition/func.sdc``
allows for.

A regional enable is the output of a register with no logic after it, and
it must meet the gate's setup against the gate's own clock. The gate sits at
the root, so its clock arrives early (about 0.4 ns in the plan), while the
enable register is a top sink balanced to the partitions' registers (about
4.8 ns). The enable launched at the register's arrival must reach the gate
before the gate's next edge, less the setup uncertainty:

   8.51 + 0.4 - 4.8 - 0.255 = 3.86 ns

After the register's clock-to-output delay (about 0.6 ns) and the gate's
setup (about 0.25 ns), about 3 ns remain for the wire, which a register
within 200 um of its gate meets with a wide margin.

Measured latency by region
--------------------------

``make clock-regions`` measures the routed layout with
``flow/checks/clock_regions.tcl``, which links the top over four copies of
the partition's routed netlist, reads each level's extraction once for every
instance and builds on the sink list of the project's flat clock check. It
runs twice, as sign-off does: at the slow corner with the SPEF's capacitance
scaled by 1.12 (maximum RC) and at the fast corner with it scaled by 0.88
(minimum RC). Both read the functional constraints with propagated clocks and
the 0.95 and 1.05 derates, and every figure is a late rising arrival in ns.
The partition pin is measured at the loads of its net inside the partition,
since OpenSTA keeps no arrival at a hierarchical pin. ``make clocking-tables``
turns the two corners' tables into the tables below.

.. include:: clocking_regions.inc

The top's regional gate reads later after the root than the partitions'
gates, because the pad cells that bring its tree to the partitions' arrival
stand at its clock input.

The insertion table gives the skew of each domain as the last figure of each
range, against the 0.7 ns limit, which ``make checks-clock-tree`` judges
flat over every sink. Sign-off's clocks check has no skew limit.

The ECO aims every ``core_clk`` branch at the latest partition pin, or later
where the top's own registers arrive later, so the trunk can take more than
its share of the budget at the slow corner. The insertion limit is the one
that must hold.

The partition's stock tree spreads its ``core_clk`` sinks evenly, and
``sign_02`` read 0.382 ns of skew inside the partition. The latest sinks sit
behind the local clock gates, whose subtrees have one level more. The
partition's ECO therefore pads every group of sinks that arrives more than
0.30 ns before the latest at the slow corner with maximum RC: a
``sg13g2_buf_2`` in front of a leaf buffer that drives only sinks, or a
``sg13g2_buf_4`` that takes the early sinks off a net shared with the next
level. A pad adds 0.11 ns at the slow corner and 0.04 to 0.05 ns at the fast
one. It is kept only where its registers keep positive hold slack at the fast
corner in both modes and their launch paths keep 0.10 ns of setup, and hold
is repaired to 0.04 ns afterwards. The ECO stage fails above 0.33 ns
(``runs/part_07.rst``). The four placements agree closely, since the
partition is one routed database and each placement reads the same
extraction.

In the enables table the gate clock is the early arrival at the gate's clock
pin, which is the one that the setup check uses. The setup slack is what the
budget above leaves once the enable's wire is paid, and the register clock
stands for the plan's 4.8 ns. The five enable registers sit together beside
their gates, so their clocks arrive together.

The top's ungated flops in the gated flops table are the ungated sinks of
the top's taps in the regions table: the regional enable registers, the
synchronizers, the bridge's configuration valid flags and the rate monitor.
:doc:`specification` asks for the share under Clock gating.

Not measured here
-----------------

The script measures latency and does not judge slew or load, which sign-off
checks and ``make checks-clock-slew`` reads at every tree pin (run
``sign_09``: 111.2 ps worst at typical over 33,649 tree pins, against
150 ps). The typical corner is not measured here.

Refreshing the figures
----------------------

Put the routed databases of a new run in ``build/`` as the flow leaves them,
then run:

.. code-block:: text

   make clock-regions CLOCK_REGIONS_RUN=sign_09 CLOCK_REGIONS_OUT=build/checks/clock_regions_sign_09
   make clocking-tables CLOCK_REGIONS_RUN=sign_09 CLOCK_REGIONS_OUT=build/checks/clock_regions_sign_09

The run name goes into every table's caption. ``make clocking-tables``
writes ``doc/clocking_regions.inc`` and ``doc/integration_latency.inc``, and
stops if the measured tables name another run or if a row of them goes into
no document table. ``make clock-regions-bad-input`` shows the script
stopping on a top netlist whose partitions have no ``core_clk`` pin
connected and on a missing SPEF.

The tables of release 3.1 were written from ``sign_06`` by ``make
eco-doc-tables`` of commit ``3886d20`` (kept in ``eco/release_3_1/``).
A measurement left in ``build/checks/clock_regions`` under another run's
name stops the tables; measure into a folder of the run's own with
``CLOCK_REGIONS_OUT``, as above.
