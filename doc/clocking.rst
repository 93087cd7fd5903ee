Clock trunk plan
================

``iquique_cmp`` has four clocks, and each enters the block once. ``core_clk``
reaches the four partitions through a planned trunk of regional gates and
buffered branches, which the flow lays before the tree builder runs.
``adc_clk`` has a smaller trunk of its own along the south strip.
``link_clk`` and ``hclk`` stay in the top column, and the tree builder
builds them from their ports.

The measured figures come from run ``top_11`` (the top of commit ``57bbea6``
with the ECO of ``d303ef6``, on the partition of run ``part_06``). They are
refreshed from later runs, so each table names its run.

Trunks
------

core_clk
~~~~~~~~

The trunk is laid by ``flow/iquique_cmp/clock_trunk.tcl`` after placement,
and the places below are those of run ``top_11``.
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
point where one cannot come that early. The ECO pads the partition branches
on the extracted layout so that the partition pins meet the top's
registers.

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

Latency of each region, run ``top_11``. A range runs from the earliest to the
latest sink of the region. The partition pin is measured at the loads of its
net inside the partition, since OpenSTA keeps no arrival at a hierarchical
pin.

=====================================================  ================  ================
region                                                 slow, max RC      fast, min RC
=====================================================  ================  ================
``core_clk`` port to root (port buffer output)         0.165             0.066
root to regional gate output, ``u_partition0``         0.204             0.087
root to regional gate output, ``u_partition1``         0.200             0.086
root to regional gate output, ``u_partition2``         0.204             0.087
root to regional gate output, ``u_partition3``         0.195             0.084
root to regional gate output, top                      1.442             0.420
regional gate to partition pin, ``u_partition0``       2.097             0.883
regional gate to partition pin, ``u_partition1``       2.116             0.890
regional gate to partition pin, ``u_partition2``       2.129             0.895
regional gate to partition pin, ``u_partition3``       2.143             0.910
partition pin to leaves, ``u_partition0`` (3,783)      1.370 to 1.612    0.575 to 0.676
partition pin to leaves, ``u_partition1`` (3,783)      1.371 to 1.613    0.575 to 0.676
partition pin to leaves, ``u_partition2`` (3,783)      1.371 to 1.613    0.575 to 0.676
partition pin to leaves, ``u_partition3`` (3,783)      1.370 to 1.612    0.575 to 0.676
top's gate to leaves, no local gate (41)               2.146 to 2.317    0.923 to 1.012
top's gate to leaves, behind local gates (374)         2.389 to 2.689    1.020 to 1.126
root to leaves, top's tap, ungated (71)                3.503 to 3.703    1.523 to 1.617
root to leaves, top's tap, behind local gates (154)    3.457 to 3.592    1.509 to 1.563
``adc_clk`` port to root (port buffer output)          0.141             0.061
root to partition pin, ``u_partition0``                0.905             0.385
root to partition pin, ``u_partition1``                0.877             0.373
root to partition pin, ``u_partition2``                0.852             0.363
root to partition pin, ``u_partition3``                0.837             0.356
partition pin to leaves, each partition (133 each)     0.767 to 0.876    0.323 to 0.361
root to leaves, top (6)                                1.572 to 1.848    0.658 to 0.799
``link_clk`` port to leaves, ungated (114)             0.900 to 1.088    0.371 to 0.434
``link_clk`` port to leaves, behind local gates (22)   0.841 to 0.845    0.346 to 0.349
``hclk`` port to leaves, ungated (42)                  0.930 to 1.046    0.381 to 0.428
``hclk`` port to leaves, behind local gates (78)       0.941 to 1.048    0.379 to 0.425
=====================================================  ================  ================

The numbers in brackets count the flop and SRAM clock pins of the region. The
top's regional gate is slow to switch, 1.442 ns after the root against about
0.2 ns for the partitions' gates, because it drives 305.9 fF to its tree's
root buffer, which the tree builder moved 2,027 um away into the north strip
(see :doc:`design_review`, row L3).

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion and skew of each domain over every flop and SRAM clock pin, run
``top_11``:

=============  ===========  ========================  ========================  ==============
clock          limit (ns)   slow, max RC (ns)         fast, min RC (ns)         sinks
=============  ===========  ========================  ========================  ==============
``core_clk``   5.1          3.622 to 4.296, 0.675     1.409 to 1.735, 0.327     15,772 (22
                                                                                SRAM pins)
``adc_clk``    5.1          1.713 to 1.989, 0.276     0.719 to 0.860, 0.141     538 (4)
``link_clk``   3.0          0.841 to 1.088, 0.248     0.346 to 0.434, 0.088     136 (2)
``hclk``       3.0          0.930 to 1.048, 0.118     0.379 to 0.428, 0.049     120
=============  ===========  ========================  ========================  ==============

The last figure of each range is the skew, against the 0.7 ns limit. Every
domain meets both limits at both corners. ``core_clk`` keeps only 25 ps of its
skew limit at the slow corner with maximum RC. Its earliest sinks are the
top's tap region behind local gates (3.622 ns) and its latest are the local
gates below the top's regional gate (4.296 ns), so the slow top gate sets the
margin. The project's flat clock check reads the flow's nominal extraction
and gives 0.530 ns for the same layout (README).

Trunk arrivals and the partition budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock arrivals at the four partition pins, run ``top_11``:

=============  ===============================  ===============================
clock          slow, max RC (ns)                fast, min RC (ns)
=============  ===============================  ===============================
``core_clk``   2.466, 2.481, 2.497, 2.503       1.035, 1.042, 1.048, 1.060
               (spread 37 ps)                   (spread 24 ps)
``adc_clk``    1.047, 1.018, 0.993, 0.979       0.446, 0.433, 0.423, 0.416
               (spread 68 ps)                   (spread 30 ps)
=============  ===============================  ===============================

The ``core_clk`` arrivals lie within the 150 ps window, and the trunk takes
2.503 ns of its 2.6 ns share at the slow corner. The ``adc_clk`` trunk takes
1.047 ns of 1.6 ns.

The partition's own insertion and skew, from its clock pin to its registers,
in each of the four placements, run ``top_11``:

=============  ============  =======================  =======================
clock          budget (ns)   slow, max RC (ns)        fast, min RC (ns)
=============  ============  =======================  =======================
``core_clk``   2.2, 0.35     1.370 to 1.613, 0.242    0.575 to 0.676, 0.101
``adc_clk``    1.8, 0.35     0.767 to 0.876, 0.109    0.323 to 0.361, 0.038
=============  ============  =======================  =======================

The four placements agree to within 1 ps, since the partition is one routed
database and each placement reads the same extraction.

Regional enables
~~~~~~~~~~~~~~~~

Setup and hold of each regional gate's enable against the gate's own clock,
run ``top_11``. The five enable registers sit together beside their gates
and their clocks arrive together.

==================  ================  ================  ===========  ===========  ==========
gate                register clock    enable at gate    gate clock   setup slack  hold slack
==================  ================  ================  ===========  ===========  ==========
slow, max RC
``u_partition0``    3.867             4.418             0.168        3.800        3.921
``u_partition1``    3.867             4.435             0.168        3.787        3.919
``u_partition2``    3.867             4.488             0.168        3.722        3.992
``u_partition3``    3.867             4.371             0.169        3.865        3.838
top                 3.867             4.519             0.169        3.684        4.027
fast, min RC
``u_partition0``    1.669             1.886             0.074        6.373        1.622
``u_partition1``    1.669             1.894             0.074        6.366        1.626
``u_partition2``    1.669             1.910             0.074        6.347        1.645
``u_partition3``    1.669             1.871             0.074        6.390        1.601
top                 1.669             1.920             0.074        6.337        1.656
==================  ================  ================  ===========  ===========  ==========

The gate clock is the early arrival at the gate's clock pin, which is the one
that the setup check uses. The register arrives about 0.9 ns earlier than the
plan's 4.8 ns, so the enables keep 3.68 ns of slack, more than the 3 ns that
the budget expects.

Gated flops
~~~~~~~~~~~

``core_clk`` flops behind a regional or local gate, against the share that
:doc:`specification` asks for under Clock gating, run ``top_11`` (the same at
both corners):

====================  =========================
region                gated flops
====================  =========================
each partition        3,778 of 3,778
top                   567 of 638
block                 15,679 of 15,750 (99.5%)
====================  =========================

The 71 ungated flops of the top are the ungated sinks of the top's tap in the
regions table: the regional enable registers, the synchronizers and the rate
monitor.

Not measured here
-----------------

The script measures latency and does not judge slew or load, which sign-off
checks. In ``top_11`` two clock items stay open, each in ``signoff/pending``:
the top's regional gate drives 305.9 fF against 300 fF, and 18 sparse leaves
of the top reach 418.5 ps of slew at the typical corner against 150 ps. The
typical corner is not measured here.

Refreshing the figures
----------------------

Put the routed databases of a new run in ``build/`` as the flow leaves them,
then run:

.. code-block:: text

   make clock-regions CLOCK_REGIONS_RUN=top_12

The run name goes into the table's header. Copy the figures into this
document and replace the run name in every caption. ``make
clock-regions-bad-input`` shows the script stopping on a top netlist whose
partitions have no ``core_clk`` pin connected and on a missing SPEF.
