Clock trunk plan
================

``iquique_cmp`` has four clocks, and each enters the block once. ``core_clk``
reaches the four partitions through a planned trunk of regional gates and
buffered branches, which the flow lays before the tree builder runs.
``adc_clk`` has a smaller trunk of its own along the south strip.
``link_clk`` and ``hclk`` stay in the top column, and the tree builder
builds them from their ports.

The measured figures come from run ``sign_02``, a clean ``make signoff`` of
commit ``f31173e`` in which both levels pass sign-off, and the partition's
own budget from ``sign_03``. Each table names its run.

Trunks
------

core_clk
~~~~~~~~

The trunk is laid by ``flow/iquique_cmp/clock_trunk.tcl`` after placement,
and the places below are those of runs ``top_11`` and ``sign_01``, which
share the floorplan.
``flow/iquique_cmp/clock_root.tcl`` has already placed the regional gates,
and ``flow/iquique_cmp/clock_balance.tcl`` pads the top's own groups once the
trees are built.

#. A ``sg13g2_buf_16`` beside the ``core_clk`` pin (west edge, y = 952.56 um)
   drives the root net.
#. Five regional gates (``sg13g2_slgcp_1``) sit on the root at x = 20.16 um,
   in the rows from y = 945.00 to 960.12 um. Each enable register stands two
   sites east of its gate on the same row. There is one gate for each
   partition (``u_clock_control.g_partition_gate[p]``) and one for the lane
   inputs, framer and output-buffer write logic
   (``u_clock_control.u_framer_gate``).
#. Each partition gate drives a branch of ``sg13g2_buf_8``, one every
   500 um (at 700 um a stage read up to 172 ps of slew at typical on the
   routed ``top_14``, over the 150 ps bar). The branch runs east through the gap between the output buffers,
   north up the channel east of the column (x = 529.84 um), east along the
   middle of the north strip (y = 1,299.78 um) and down to the partition's
   ``core_clk`` pin at the centre of its north edge.
#. The nearer branches get pad cells at their start. The trunk script pads
   them on placement estimates, and the ECO trims the pads on the extracted
   layout (9 pad cells in ``top_11``).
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

A ``sg13g2_buf_16`` beside the ``adc_clk`` pin (south edge,
x = 2,990.40 um, the channel between ``u_partition1`` and ``u_partition2``)
drives four branches along the middle of the south strip (y = 18.90 um), one
to each partition's ``adc_clk`` pin, padded to one arrival. A fifth branch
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
The table is written to ``build/checks/clock_regions/regions.txt``.

Regions
~~~~~~~

Latency of each region, run ``sign_02`` (commit ``f31173e``). A range runs
from the earliest to the latest sink of the region. The partition pin is
measured at the loads of its net inside the partition, since OpenSTA keeps
no arrival at a hierarchical pin. The whole table is in
``runs/sign_02_clock_regions.txt``.

=====================================================  ================  ================
region                                                 slow, max RC      fast, min RC
=====================================================  ================  ================
``core_clk`` port to root (port buffer output)         0.143             0.061
root to regional gate output, ``u_partition0``         0.150             0.065
root to regional gate output, ``u_partition1``         0.154             0.067
root to regional gate output, ``u_partition2``         0.142             0.062
root to regional gate output, ``u_partition3``         0.150             0.065
root to regional gate output, top                      1.192             0.503
regional gate to partition pin, ``u_partition0``       2.550             1.062
regional gate to partition pin, ``u_partition1``       2.589             1.073
regional gate to partition pin, ``u_partition2``       2.559             1.048
regional gate to partition pin, ``u_partition3``       2.570             1.063
partition pin to leaves, ``u_partition0`` (3,783)      1.508 to 1.891    0.630 to 0.784
partition pin to leaves, ``u_partition1`` (3,783)      1.509 to 1.891    0.630 to 0.784
partition pin to leaves, ``u_partition2`` (3,783)      1.510 to 1.892    0.630 to 0.784
partition pin to leaves, ``u_partition3`` (3,783)      1.509 to 1.891    0.630 to 0.784
top's gate to leaves, no local gate (41)               3.073 to 3.474    1.272 to 1.450
top's gate to leaves, behind local gates (374)         3.053 to 3.385    1.264 to 1.410
root to leaves, top's taps, ungated (72)               4.223 to 4.437    1.779 to 1.886
root to leaves, top's taps, behind local gates (154)   4.296 to 4.510    1.821 to 1.907
``adc_clk`` port to root (port buffer output)          0.139             0.060
root to partition pin, ``u_partition0``                1.098             0.468
root to partition pin, ``u_partition1``                1.103             0.462
root to partition pin, ``u_partition2``                1.159             0.489
root to partition pin, ``u_partition3``                1.142             0.489
partition pin to leaves, each partition (133 each)     0.793 to 0.871    0.332 to 0.368
root to leaves, top (6)                                1.911 to 1.954    0.792 to 0.813
``link_clk`` port to leaves, ungated (114)             0.917 to 1.410    0.382 to 0.590
``link_clk`` port to leaves, behind local gates (22)   0.865 to 0.869    0.361 to 0.362
``hclk`` port to leaves, ungated (42)                  0.836 to 0.979    0.348 to 0.409
``hclk`` port to leaves, behind local gates (78)       0.770 to 0.988    0.321 to 0.414
=====================================================  ================  ================

The numbers in brackets count the flop and SRAM clock pins of the region.
The top's regional gate reads 1.192 ns after the root because the pad cells
that bring its tree to the partitions' arrival stand at its clock input.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion and skew of each domain over every flop and SRAM clock pin, run
``sign_02``:

=============  ===========  ========================  ========================  ==============
clock          limit (ns)   slow, max RC (ns)         fast, min RC (ns)         sinks
=============  ===========  ========================  ========================  ==============
``core_clk``   5.1          4.351 to 4.808, 0.457     1.802 to 2.015, 0.213     15,773 (22
                                                                                SRAM pins)
``adc_clk``    5.1          2.030 to 2.169, 0.139     0.852 to 0.918, 0.066     538 (4)
``link_clk``   3.0          0.865 to 1.410, 0.545     0.361 to 0.590, 0.229     136 (2)
``hclk``       3.0          0.770 to 0.988, 0.218     0.321 to 0.414, 0.094     120
=============  ===========  ========================  ========================  ==============

The last figure of each range is the skew, against the 0.7 ns limit, and
every domain meets it. ``core_clk`` reads 0.457 ns at the slow corner with
maximum RC. Its earliest sink is a partition register (4.351 ns, in
``u_partition0``), and its latest is a top flop behind the framer's regional
gate (4.808 ns, ``u_framer.write_valid``). In run ``sign_01`` the top's
ungated flops started at 3.916 ns, and the domain's skew was 0.837 ns,
before the ECO padded the top's own groups to the partitions' mean
arrival. Sign-off's clocks check passes on the same layout (28 of 28
items).

Trunk arrivals and the partition budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock arrivals at the four partition pins, run ``sign_02``:

=============  ===============================  ===============================
clock          slow, max RC (ns)                fast, min RC (ns)
=============  ===============================  ===============================
``core_clk``   2.843, 2.886, 2.844, 2.863       1.188, 1.201, 1.171, 1.189
               (spread 43 ps)                   (spread 29 ps)
``adc_clk``    1.237, 1.242, 1.298, 1.281       0.528, 0.522, 0.549, 0.549
               (spread 61 ps)                   (spread 27 ps)
=============  ===============================  ===============================

The ``core_clk`` arrivals lie within the 150 ps window. The trunk takes
2.886 ns at the slow corner, over its 2.6 ns share, because the ECO aims
every branch at the latest pin. The insertion limit still holds. The
``adc_clk`` trunk takes 1.298 ns of 1.6 ns.

The partition's own insertion and skew, from its clock pin to its registers,
in each of the four placements, run ``sign_03``:

=============  ============  =======================  =======================
clock          budget (ns)   slow, max RC (ns)        fast, min RC (ns)
=============  ============  =======================  =======================
``core_clk``   2.2, 0.35     1.589 to 1.893, 0.303    0.661 to 0.785, 0.123
``adc_clk``    1.8, 0.35     0.795 to 0.872, 0.077    0.333 to 0.368, 0.035
=============  ============  =======================  =======================

The partition's stock tree spreads its ``core_clk`` sinks evenly, and
``sign_02`` read 0.382 ns of skew. The latest sinks sit behind the local
clock gates, whose subtrees have one level more. The partition's ECO
therefore pads every group of sinks that arrives more than 0.30 ns before
the latest at the slow corner with maximum RC: a ``sg13g2_buf_2`` in front
of a leaf buffer that drives only sinks, or a ``sg13g2_buf_4`` that takes
the early sinks off a net shared with the next level. A pad adds 0.11 ns at
the slow corner and 0.04 to 0.05 ns at the fast one. It is kept only where
its registers keep positive hold slack at the fast corner in both modes and
their launch paths keep 0.10 ns of setup, and hold is repaired to 0.04 ns
afterwards. The ECO stage fails above 0.33 ns. ``sign_03`` placed 91 pads
(``runs/part_07.rst``). The four placements agree to within 2 ps, since the
partition is one routed database and each placement reads the same
extraction.

Regional enables
~~~~~~~~~~~~~~~~

Setup and hold of each regional gate's enable against the gate's own clock,
run ``sign_02``. The five enable registers sit together beside their gates
and their clocks arrive together.

==================  ================  ================  ===========  ===========  ==========
gate                register clock    enable at gate    gate clock   setup slack  hold slack
==================  ================  ================  ===========  ===========  ==========
slow, max RC
``u_partition0``    4.533             5.326             0.131        2.742        4.873
``u_partition1``    4.533             5.028             0.131        3.139        4.493
``u_partition2``    4.533             5.249             0.131        2.974        4.647
``u_partition3``    4.533             5.118             0.131        3.031        4.614
top                 4.533             5.142             1.060        3.936        3.616
fast, min RC
``u_partition0``    1.933             2.221             0.058        6.008        1.959
``u_partition1``    1.933             2.130             0.058        6.109        1.857
``u_partition2``    1.933             2.210             0.058        6.045        1.920
``u_partition3``    1.933             2.161             0.058        6.076        1.891
top                 1.933             2.169             0.451        6.462        1.466
==================  ================  ================  ===========  ===========  ==========

The gate clock is the early arrival at the gate's clock pin, which is the one
that the setup check uses. The register arrives at 4.533 ns, about 0.3 ns
earlier than the plan's 4.8 ns, and the enables keep at least 2.742 ns of
setup slack, where the budget expected about 3 ns.

Gated flops
~~~~~~~~~~~

``core_clk`` flops behind a regional or local gate, against the share that
:doc:`specification` asks for under Clock gating, run ``sign_02`` (the same
at both corners):

====================  =========================
region                gated flops
====================  =========================
each partition        3,778 of 3,778
top                   567 of 639
block                 15,679 of 15,751 (99.5%)
====================  =========================

The 72 ungated flops of the top are the ungated sinks of the top's taps in
the regions table: the regional enable registers, the synchronizers, the
bridge's configuration valid flags and the rate monitor.

Not measured here
-----------------

The script measures latency and does not judge slew or load, which sign-off
checks and ``make checks-clock-slew`` reads at every tree pin (run
``sign_02``: 111.2 ps worst at typical over 32,469 tree pins, against
150 ps). The typical corner is not measured here.

Refreshing the figures
----------------------

Put the routed databases of a new run in ``build/`` as the flow leaves them,
then run:

.. code-block:: text

   make clock-regions CLOCK_REGIONS_RUN=sign_02

The run name goes into the table's header. Copy the figures into this
document and replace the run name in every caption. ``make
clock-regions-bad-input`` shows the script stopping on a top netlist whose
partitions have no ``core_clk`` pin connected and on a missing SPEF.
