Integration notes
=================

``iquique_cmp`` is placed once on the chip, between the ADC array on its south
edge and the uplink serializer and chip fabric on its west edge. It is an
L-shaped hard block with a bounding box of 5,442.24 x 1,905.12 um, with
``cmp_partition`` placed four times inside it. The ports and their function
are in :doc:`interface`. The figures here come from the final layouts of run
``sign_02`` (a clean ``make signoff`` of commit ``f31173e``), except where
a table names another run. The outline, macro, pin and strap-end tables
come from run ``sign_05`` (commit ``0ddfda9``); they equal sign_02's.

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
trees, so your tree's arrival at the port adds to every figure below. The
port budgets in :doc:`interface` count from each clock's mean arrival at the
block's registers, not from the port.

Latency from the clock port to the block's flop and SRAM clock pins, as
measured by ``make clock-regions`` with each port driven by a
``sg13g2_buf_4`` as the constraints assume (run ``sign_02``):

============  ==========  =====================  =====================  =====================
clock         frequency   pin                    slow, max RC (ns)      fast, min RC (ns)
============  ==========  =====================  =====================  =====================
core_clk      117.5 MHz   west, y = 952.56       4.351 to 4.808         1.802 to 2.015
adc_clk       40 MHz      south, x = 2,990.40    2.030 to 2.169         0.852 to 0.918
link_clk      80 MHz      west, y = 962.64       0.865 to 1.410         0.361 to 0.590
hclk          50 MHz      west, y = 942.48       0.770 to 0.988         0.321 to 0.414
============  ==========  =====================  =====================  =====================

Budget these latencies in your clock tree, the whole range at each corner.
Balance the chip's registers that exchange data with the block (the ADC array
on ``adc_clk``, the serializer on ``link_clk`` and the fabric on ``hclk``) to
the middle of the block's range for that clock, from which the port budgets
count. The four clocks are asynchronous to each other, and the block needs no
phase relation between them. The trunks and
the latency of every region inside the block are in :doc:`clocking`.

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
traced with ``flow/scan/scan_chains.py`` on the final netlists of run
``sign_02``:

==============  ============  =======================================
chain           clock         flops
==============  ============  =======================================
``4p``          core_clk      1,259 (partition ``p`` chain 0)
``4p+1``        core_clk      1,259 (partition ``p`` chain 1)
``4p+2``        core_clk      1,260 (partition ``p`` chain 2)
``4p+3``        adc_clk       132 (partition ``p`` chain 3)
16              core_clk      639 (top)
17              adc_clk       6 (top)
18              link_clk      134 (top)
19              hclk          120 (top)
==============  ============  =======================================

The 20 chains hold 16,539 flops. Shift runs at 25 MHz (40 ns) on all four
clock ports with ``scan_en`` = 1 and ``test_mode`` = 1. ``scan_en`` selects
the scan input at every scan flop and forces every clock gate open.
``test_mode`` passes the reset pins to the flops past their synchronizers.
The scan ports have an input and output budget of 10 ns of the 40 ns shift
period. Capture with ``test_mode`` = 1 has no constraints of its own.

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
TopMetal2 strap ends on the block's west and east edges (the table above).
Sign-off takes the same 217 points as the IR-drop sources, one inside each
strap end, from ``signoff/iquique_cmp.sources.toml`` (126 at x = 1.0 um on
the west edge, 91 at x = 5,441.24 um on the east edge). The notch edge has
no strap end.

The block's static drop limit is 2% of the supply on each rail, shared as
1.0% in the top, from the strap ends to the partitions' pins, and 1.0% in the
partition, from its pins to its cells. The top passes sign-off's IR check fed
at those points (run ``sign_02``: 0.32%), and the partition passes its own
(0.05%). Your own drop budget therefore ends at the strap ends.

Where your TopMetal2 lines wider than 5 um run beside the block's straps for
over 50 um, keep 5 um between them (the kit's rule TM2.bR).

What the chip provides
----------------------

* The four clocks at their ports, asynchronous to each other, and all four
  at 25 MHz in shift, with the block's latency above budgeted in your tree.
* Each reset low for at least 400 ns.
* ``scan_en``, ``test_mode`` and ``scan_in`` at 0 in functional mode, and the
  tester's scan controls in shift.
* Port drivers no weaker than ``sg13g2_buf_4`` and loads of at most 10 fF
  (20 fF on the uplink), which the constraints assume, and the port timing of
  :doc:`interface`.
* The supply at every TopMetal2 strap end, within your own drop budget.
* The notch for the bandgap and ADC reference, and no signal routes over the
  block.

Hand-off views
--------------

``make handoff`` builds these views of both levels into ``build/handoff/``
from a clean checkout, and ``make handoff-check`` confirms that every view is
there and not empty, that each SPEF has its corner's capacitance scale, and
that each SDC reads on its netlist in OpenSTA with no unmatched object. The
views are generated and not kept in the repository.

=====================  ====================================================
view                   content
=====================  ====================================================
``NAME.gds``           layout, the top with the four partitions and SRAMs
``NAME.lef``           abstract with pins and obstructions
``NAME.v``             final netlist with scan
``NAME_slow.spef``     parasitics at maximum RC (the flow's extraction with
                       its capacitance scaled by 1.12)
``NAME_typ.spef``      the flow's extraction, nominal RC
``NAME_fast.spef``     parasitics at minimum RC (capacitance scaled by 0.88)
``NAME_slow.lib``      timing model at 1.08 V, 125 C, from the slow SPEF
``NAME_typ.lib``       timing model at 1.20 V, 25 C, from the typical SPEF
``NAME_fast.lib``      timing model at 1.32 V, -40 C, from the fast SPEF
``NAME_func.sdc``,     constraints of the ``func`` and ``shift`` modes
``NAME_shift.sdc``
=====================  ====================================================

``NAME`` is ``iquique_cmp`` or ``cmp_partition``. Each Liberty is written in
an OpenROAD session of its own, and the top's is written over the partition's
hand-off Liberty of the same corner. The kit's SRAM timing models are
characterized at -55 C for the fast corner. The project's SDCs take their
port budgets from the register nearest the mean clock arrival, which a
helper of the sign-off command finds on the layout. The hand-off SDCs carry
that register's clock pin for each clock instead (chosen at the slow corner
by ``flow/common/sdc_standalone.tcl``), as a table that a short
``at_mean_arrival`` procedure reads, and source no other file. Read them in
OpenSTA or another Tcl-based timer that accepts ``-reference_pin``.

Both levels pass sign-off in run ``sign_02`` (release 1.0), in their
sign-off runs and in their release runs on the same layouts. There the
top's setup slack at the slow corner with maximum RC is 0.007 ns, and the
partition's own ``core_clk`` skew is 0.382 ns against its 0.35 ns budget.
Run ``sign_04`` (release 2.0) brings the skew to 0.303 ns and the top's
setup to +0.010 ns; both levels pass sign-off and release on its layouts,
the top with the verdicts of run ``sign_04r`` (see ``runs/sign_04.rst``
and ``signoff/pending``). The strict antenna reading of
``make antenna-strict`` fails on sign_04's layouts (review row L11). Run
``sign_05`` (release 3.0, one ``make signoff release`` of commit
``0ddfda9``) adds the ECOs' antenna diodes: both levels pass sign-off and
release in that run, the strict antenna reading passes at both, and the
top's setup slack is +0.071 ns (``runs/sign_05.rst``).

Decoding the uplink
-------------------

``model/cmp_decoder.py`` turns the uplink word stream back into the
requantized codes of every channel. It needs:

* the 16-bit uplink words, starting at or before the restart packets that
  follow a core reset, a link reset or a write to ``CTRL.restart``
* the value of ``LANES`` that the block was built with.

The stream carries codes, not charges. To map a code back to a charge range
you also need the breakpoint table that was in force, either the reset values
or the values that software wrote.

The decoder skips ``16'h0000`` between packets, splits the stream by the
framer header's ``stream`` field, decodes each lane, and places the events of
all lanes of a partition by ``seq``. A sample's level, slot and timestamp come
from those events.
