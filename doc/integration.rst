Integration notes
=================

``iquique_cmp`` is placed once on the chip, between the ADC array on its south
edge and the uplink serializer and chip fabric on its west edge. It is an
L-shaped hard block with ``cmp_partition`` placed four times inside it. The
ports and their function are in :doc:`interface`. The tables come from run
``sign_09``, the run that built release 4.1 (``runs/sign_09.rst``), and each
names its run, except the top's spare table (below), which still gives run
``spares_02``. The generated ones say which make target
writes them again, and ``make doc-tables DOC_RUN=NAME`` writes all of them
from one run's layouts and hand-off views.

Outline and pins
----------------

The block is the bounding box less the notch at its north-east corner, which
is outside the block and holds the front end's bandgap and ADC reference. In
the block's database the notch is a placement blockage and a routing
obstruction on every layer from Metal1 to TopMetal2, with no rows, cells,
pins or grid shapes. Route no signals over the rest of the block.

The tables below are generated from the routed database.

.. include:: integration_pins.inc

The ADC buses follow the ADC array's channel order from west to east, each
bus under its own partition's ADC pins. Bits 0 to 9 of a bus are
``sample_even``, 10 to 19 ``sample_odd``, 20 and 21 ``slot`` and 22
``valid`` (see :doc:`interface`).

The hand-off LEF gives the bounding box as the block's size and the L as
two rectangles on the ``OVERLAP`` layer, so that a placer that reads
rectilinear blocks keeps the notch free for other cells. Every routing layer
is obstructed over the same two rectangles, 0.63 um beyond the die's south
and north edges, and nowhere in the notch. ``write_abstract_lef`` obstructs
the whole bounding box, so ``flow/common/lef_outline.tcl`` rewrites its
obstructions from the notch in the routed database.

Clocks
------

Every clock enters the block once and is distributed inside it. Drive each
clock port from your clock tree as one sink. The block's constraints put each
clock edge at its port at time zero and propagate it through the block's
trees, so your tree's arrival at the port adds to every figure below.

The latency from each clock port to the block's flop and SRAM clock pins is
measured by ``make clock-regions`` on the flat layout, at the slow corner
with maximum RC and the fast corner with minimum RC, with the constraints'
derates (0.95 early, 1.05 late):

.. include:: integration_latency.inc

Budget these latencies in your clock tree, the whole range at each corner.
The four clocks are asynchronous to each other, and the block needs no phase
relation between them. The trunks and the latency of every region inside the
block are in :doc:`clocking`.

Reference arrivals
~~~~~~~~~~~~~~~~~~

The port budgets of :doc:`interface` count from one register for each
clock, the register of the top whose clock arrival lies nearest the mean
arrival of that clock's registers. Its arrival is neither the port's nor the
middle of the latency range above. The hand-off SDCs name its clock pin
in their table ``mean_arrival_pins`` and give it to every port delay as
``-reference_pin``. Setup is then checked against the late arrival at that
pin and hold against the early one. The hold budget of every port is 0.0 ns
(the constraints' minimum input and output delay).

``make integration-references`` reads the hand-off views of both modes at
every corner (netlist, SPEF, standalone SDC and the partition's Liberty of
that mode) in OpenSTA and writes the reference arrivals, counted from the
clock port, and the slack that each group of ports keeps above its budgets:

.. include:: integration_references.inc

Balance your registers that exchange data with the block (the ADC array on
``adc_clk``, the serializer on ``link_clk`` and the fabric on ``hclk``) to
the reference arrival of their clock, at each corner, added to your tree's
arrival at the block's clock port. The budgets then hold as written. Where
you cannot, the difference moves margin between setup and hold:

* A register of yours that captures a block output and is clocked later
  than the early reference arrival uses up hold margin of that output by the
  difference. The uplink's outputs have a hold budget of 0.0 ns, so clock
  the serializer's capture registers no later than the ``link_clk``
  reference arrival, or later by no more than the uplink's hold slack in the
  table above less your own register's hold time and plus your wire delay
  from the port.
* A register of yours that drives a block input and is clocked earlier than
  the early reference arrival uses up hold margin of that input in the same
  way (the ADC buses and the AHB-Lite inputs).
* A register clocked later than the late reference arrival on a path into
  the block, or earlier on a path out of it, uses up setup margin.

Resets
------

The four resets are active low and asynchronous at the pins. You can assert
and release them in any order, alone or together, in mid-traffic. Every
reset is synchronized inside the block, and the effect of each reset alone is
in :doc:`interface`.

==============  ===========  ==================
reset           clock        minimum low time
==============  ===========  ==================
``core_rst_n``  core_clk     400 ns
``adc_rst_n``   adc_clk      400 ns
``link_rst_n``  link_clk     400 ns
``hresetn``     hclk         400 ns
==============  ===========  ==================

After a core or link reset the block restarts its coders, so the uplink
stream begins again with restart packets. In test mode (``test_mode`` = 1)
the reset pins drive the flops directly, so that the tester controls the
resets.

Scan
----

Scan is full and mux-based, with 20 chains at the top. Each chain holds flops
of one clock only. Chains 0 to 15 run through the partitions, four in each
partition ``p`` on top chains ``4p`` to ``4p+3``. The lengths below were
traced with ``flow/scan/scan_chains.py`` by the scan flush check on the
final netlists of run ``sign_09`` (release 4.1):

==============  ============  =======================================
chain           clock         flops
==============  ============  =======================================
``4p``          core_clk      1,239 (partition ``p`` chain 0)
``4p+1``        core_clk      1,239 (partition ``p`` chain 1)
``4p+2``        core_clk      1,239 (partition ``p`` chain 2)
``4p+3``        adc_clk       132 (partition ``p`` chain 3)
16              core_clk      1,159 (top)
17              adc_clk       6 (top)
18              link_clk      134 (top)
19              hclk          120 (top)
==============  ============  =======================================

The 20 chains hold 16,815 flops; chain 16 holds the port modules and the
clear window with the top's other ``core_clk`` flops. The spare scan flops
of both levels are in no chain, and their clocks are tied. Shift runs at 25 MHz (40 ns) on all four
clock ports with ``scan_en`` = 1 and ``test_mode`` = 1. ``scan_en`` selects
the scan input at every scan flop and forces every clock gate open.
``test_mode`` passes the reset pins to the flops past their synchronizers.
The scan ports have an input and output budget of 10 ns of the 40 ns shift
period. Capture with ``test_mode`` = 1 has no constraints of its own.

Time the chip's shift paths with the shift Liberty of the hand-off views
(below), which gives every ``scan_in`` its setup and hold and every
``scan_out`` its clock-to-output delay. The top's functional Liberty holds
``scan_in`` constant and has no arc there. The shift views leave
``scan_en`` free and hold ``test_mode`` at 1, so the shift Liberty also
gives ``scan_en`` a setup and a hold to each of the four clocks, and the
shift SDC times it with the scan ports' budget against ``core_clk``. The
four shift clocks have one period and no clock groups there, so that
delay times ``scan_en`` at the flops of every clock.

``scan_en`` reaches every scan flop and every clock gate through a long
buffer tree, and at the slow corner its setup to ``adc_clk`` and
``core_clk`` is longer than the 40 ns shift period (45.90 ns to
``adc_clk`` in the views written from the layouts of run ``sign_06``). Change ``scan_en`` while the
shift clocks are stopped, and give the next clock edge at least the setup
that the shift Liberty states at your corner. ``test_mode`` has no arc,
so change it only while the clocks are stopped.

In functional mode hold ``scan_en``, ``test_mode`` and every ``scan_in`` at
0. The functional constraints take them as constants. ``scan_out`` then
follows the last flop of its chain.

SRAMs
-----

The block holds 14 two-port SRAMs (``RM_IHPSG13_2P_512x32_c2_bm_bist`` and
``RM_IHPSG13_2P_512x16_c2_bm_bist``). Their wrappers tie the pins that the
design does not use, so the chip has nothing to drive on them and no SRAM
test access.

=====================================  ==========  =============================================
SRAM pins                              tied to     why
=====================================  ==========  =============================================
``A_BIST_*``, ``B_BIST_*``             0           BIST is off
``A_DLY``, ``B_DLY``                   1           the value the datasheet asks for
``A_BM``, ``B_BM``                     all ones    every write is a whole word
``A_REN``, ``B_WEN``, ``B_DIN``        0           port A only writes and port B only reads
=====================================  ==========  =============================================

Power
-----

The block has one supply and ground. It routes signals up to TopMetal1 and
uses TopMetal2 for its power straps. Connect the chip's supply to the
TopMetal2 strap ends on the block's west and east edges (the strap-end table
above). Sign-off takes one IR-drop source inside each strap end, from
``signoff/iquique_cmp.sources.toml``. The notch edge has no strap end.

The block's static drop limit is 2% of the supply on each rail, shared as
1.0% in the top, from the strap ends to the partitions' pins, and 1.0% in the
partition, from its pins to its cells. The top passes sign-off's IR check fed
at those points (run ``sign_09``: 0.417%), and the partition passes its own
(0.054%). Your own drop budget therefore ends at the strap ends.

Where your TopMetal2 lines wider than 5 um run beside the block's straps for
over 50 um, keep 5 um between them (the kit's rule TM2.bR).

Antennas
--------

Every signal pin of the hand-off LEF states the antenna areas that the
block adds to the chip's net on it, written from the routed database by
``flow/common/lef_antenna.tcl``:

=======  ================================  ===========================================
pin      statement                         area
=======  ================================  ===========================================
input    ``ANTENNAGATEAREA``               gate area of every cell input on the pin's
                                           net inside the block, summed from the cell
                                           LEFs (``ANTENNAMODEL OXIDE1``)
input    ``ANTENNADIFFAREA``               diffusion of the antenna diodes and drivers
                                           on that net, where there are any
output   ``ANTENNADIFFAREA``               diffusion of the driver
both     ``ANTENNAPARTIALMETALAREA``       metal of the net inside the block on each
                                           routing layer: wires, via enclosures, the
                                           pin's own shapes and the cell pins, each
                                           layer's shapes merged
both     ``ANTENNAPARTIALMETALSIDEAREA``   the same metal's perimeter times the
                                           layer's thickness in the technology LEF
both     ``ANTENNAPARTIALCUTAREA``         via cuts of the net on each cut layer
=======  ================================  ===========================================

The areas are in um\ :sup:`2`. The gate and diffusion areas apply to every
layer, and each partial area to the layer that it names. Where a cell or
the partition states partial areas on its own pin, those are added in
place of the pin's shapes, so the top's LEF includes the partition's metal
behind a top pin that reaches a partition pin directly. An input that
reaches no gate states a gate area of 0. In run ``sign_09`` these are the
AHB-Lite inputs that the slave does not use (``HBURST``, ``HPROT``,
``HMASTLOCK``, ``HTRANS[0]``, ``HWDATA[31:30]``).

Let your router and antenna checker read these statements with the LEF.
They then count the block's gate area into the ratio of every chip net that
ends on an input, count a diode's or driver's diffusion on the net as
protection, and add the block's metal on each layer to the chip's own
metal on that layer. Repair what exceeds the kit's antenna rules on your
side of the pin, with a diode or a jumper near the pin, because the block's
own layout is fixed. From release 3.1 an ``sg13g2_antennanp`` sits beside
the first cell of every top input that the logic reads (``port_diode_*``),
so every such top input states a diffusion area.

Note that a partial area counts all of the net's metal on its layer, also
metal that joins the pin only through a higher layer, and the gate area
counts every gate on the net in the same way. Both describe the finished
net, so on the lower layers a checker that reads them counts more metal
and more gate area than a flat check of the chip would. The kit's rules have no side-area ratio, so the
side areas are given for tools that ask for them. Inside the block the
metal meets the kit's rules and the project's strict reading, which
sign-off and ``make antenna-strict`` check on each level alone.

Spare cells
-----------

Both levels carry spare cells for later metal-only fixes. The flow makes
them after global placement, once the scan chains are stitched, so that
detailed placement legalizes them with the other cells. Each cluster holds
two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an ``sg13g2_inv_1``, an
``sg13g2_inv_2``, an ``sg13g2_mux2_1``, an ``sg13g2_xor2_1``, an
``sg13g2_buf_4`` and an ``sg13g2_sdfrbpq_1``, with its own ``sg13g2_tiehi``
and ``sg13g2_tielo`` cells of at most 8 inputs each. NAND, inverter and
buffer inputs and the flop's reset are tied high, and every other input is
tied low, the flop's clock included, so the spare flops join no clock tree
and no scan chain. Every output is open. The spares, their tie cells and
their tie nets are ``dont_touch``. A level gets one cluster for each 1,000
standard cells that global placement leaves, rounded up.

In the partition the clusters are shared equally between the ADC capture,
the two lane coders and the two lane packers, and each group's clusters are
spread over its own cells. In the top they stand in the column, alternating
west and east of the output buffers, and in the north strip above each
partition's north-edge pins. ``make integration-spare-tables SPARES_RUN=NAME``
writes the tables below from a run's final layouts.

Partition
~~~~~~~~~

.. include:: integration_spares_partition.inc

Top
~~~

.. include:: integration_spares_top.inc

What the chip provides
----------------------

* The four clocks at their ports, asynchronous to each other, and all four
  at 25 MHz in shift, with the block's latency above budgeted in your tree
  and the registers that exchange data with the block balanced to the
  reference arrivals.
* Each reset low for at least 400 ns.
* ``scan_en``, ``test_mode`` and ``scan_in`` at 0 in functional mode, and the
  tester's scan controls in shift, with ``scan_en`` and ``test_mode``
  changed only while the clocks are stopped, and ``scan_en`` given its
  setup in the shift Liberty before the next edge.
* Port drivers no weaker than ``sg13g2_buf_4`` and loads of at most 10 fF
  (20 fF on the uplink), which the constraints assume, and the port timing of
  :doc:`interface`.
* The supply at every TopMetal2 strap end, within your own drop budget.
* The notch for the bandgap and ADC reference, and no signal routes over the
  block.
* Antenna repair of your nets at the block's pins, with the areas that the
  LEF states.

Hand-off views
--------------

``make handoff`` builds these views of both levels into ``build/handoff/``
from a clean checkout (``make handoff-views`` writes them from routed
databases that are already built). ``make handoff-check`` confirms that
every view is there and not empty, that each Liberty carries its own
library name, that each SPEF has its corner's capacitance scale, that each
shift Liberty times every scan port and gives ``scan_en`` a setup and a
hold to the clock of every chain, that every signal pin of each LEF states
its antenna area and a partial metal and side area on its port's layer no
smaller than the port itself, and that each SDC reads on its netlist in
OpenSTA with no unmatched object. The views are generated and not kept in the
repository.

=========================  ==========  ==================================================
view                       mode        content
=========================  ==========  ==================================================
``NAME.gds``                           layout, the top with the four partitions and SRAMs
``NAME.lef``                           abstract with pins, their antenna and partial
                                       metal areas and obstructions
``NAME.v``                             final netlist with scan
``NAME_slow.spef``                     parasitics at maximum RC (the flow's extraction
                                       with its capacitance scaled by 1.12)
``NAME_typ.spef``                      the flow's extraction, nominal RC
``NAME_fast.spef``                     parasitics at minimum RC (capacitance scaled by
                                       0.88)
``NAME_slow.lib``          ``func``    timing model at 1.08 V, 125 C, from the slow SPEF
``NAME_typ.lib``           ``func``    timing model at 1.20 V, 25 C, from the typical SPEF
``NAME_fast.lib``          ``func``    timing model at 1.32 V, -40 C, from the fast SPEF
``NAME_shift_slow.lib``    ``shift``   timing model at 1.08 V, 125 C, from the slow SPEF
``NAME_shift_typ.lib``     ``shift``   timing model at 1.20 V, 25 C, from the typical SPEF
``NAME_shift_fast.lib``    ``shift``   timing model at 1.32 V, -40 C, from the fast SPEF
``NAME_func.sdc``          ``func``    constraints of the mode
``NAME_shift.sdc``         ``shift``   constraints of the mode, ``scan_en`` free
=========================  ==========  ==================================================

``NAME`` is ``iquique_cmp`` or ``cmp_partition``. A Liberty models one mode.
The functional one holds ``scan_en`` and ``test_mode`` at 0, and at the top
also ``scan_in``, as the functional constraints do, so the top's has no arc
at a scan input. The shift one runs every clock at 40 ns with ``test_mode``
at 1 and ``scan_en`` free, so its arcs are those of the scan chains, of
``scan_en`` and of the ports that the shift constraints budget. Use the
functional views for functional timing and the shift views for shift
timing, each with its own SDC.

The block's own sign-off times the shift mode with ``scan_en`` held at 1,
so its shift figures cover the chains alone. The hand-off shift views are
written from the same constraints with the case analysis on ``scan_en``
left out, and the partition's views add the input delay of
``constraints/cmp_partition/shift_handoff.sdc``, which the partition's
shift constraints do not give a held port. With ``scan_en`` free the top's
shift mode misses setup on ``scan_en`` at the slow and typical corners,
and two buffers of its ``scan_en`` tree drive 9 loads where sign-off
allows 8 (``runs/shift_scan_en.rst``).

Each Liberty is written in an OpenROAD session of its own, and the top's is
written over the partition's hand-off Liberty of the same corner and mode.
The kit's SRAM timing models are characterized at -55 C for the fast corner.
The project's SDCs take their port budgets from the register nearest the
mean clock arrival, which a helper of the sign-off command finds on the
layout. The hand-off SDCs carry that register's clock pin for each clock
instead (chosen at the slow corner by ``flow/common/sdc_standalone.tcl``), as
a table that a short ``at_mean_arrival`` procedure reads, and source no
other file. Read them in OpenSTA or another Tcl-based timer that accepts
``-reference_pin``.

Both levels of release 4.1 pass sign-off in run ``sign_09``, in their
sign-off runs and in their release runs on the same layouts, and the strict
antenna reading of ``make antenna-strict`` finds no gate over 200 at either
(``runs/sign_09.rst``). Two of the project's own checks fail on those
layouts, the partition port budgets and the scan flush's bad input, so the
release is not signed off (``signoff/pending``). The reference tables above read the hand-off views
that ``make handoff`` wrote in that run (``make handoff-check`` 63 of 63),
with the shift Liberty and the antenna areas.

Decoding the uplink
-------------------

``model/cmp_decoder.py`` turns the uplink word stream back into the
requantized codes of every channel. It needs:

* the 16-bit uplink words, starting at the first word after a core or link
  reset, or at or before the restart packets that follow a write to
  ``CTRL.restart``
* the value of ``LANES`` that the block was built with.

The stream carries codes, not charges. To map a code back to a charge range
you also need the breakpoint table that was in force, either the reset values
or the values that software wrote.

The decoder skips ``16'h0000`` between packets, splits the stream by the
framer header's ``stream`` field, decodes each lane, and places the events of
all lanes of a partition by ``seq``. A sample's level, slot and timestamp come
from those events.
