feco_01: the functional ECO of release 3.1 on sign_05's routed top
===================================================================

The first whole run of the release 3.1 ECO (``make top-feco-run``, the
scripts of the commit that adds this record), on a copy of run sign_05's
build folder, so that the start database is release 3.0's top
(``eco/6_final.odb``) exactly as sign_05 built it. It is a development run
in a build folder that earlier attempts had used, not the clean signing
run of release 3.1, which has not been made. Eight threads throughout.

The patch
---------

``eco/release_3_1.patch`` adds ``rtl/cmp_clear_window.sv``, joins it to the
regional gate control and the AHB slave, and changes the testbench (the
``clear_window`` run and the ``clear_gates`` case, review row T5). The
patched top synthesized with the released settings, and
``flow/common/eco_cones.py`` compared it with the released synthesis::

  eco_cones: 28 registers added
  eco_cones: 694 cone ends differ in structure
  eco_cones: 148 ends changed in function; of the 694 compared, 420 over every pattern and 274 over 65536 random patterns
  eco_cones: 4 changed ends take one gate in front of their old cone
  eco_cones: 4 nets taken from the layout
  eco_cones: 113 cone cells (...)

ABC restructures logic that the patch does not touch, so 694 register
inputs differ in structure. Compared by function, only the 140 pins of the
28 new registers and 8 register inputs change: the four partition-enable
registers, whose new function is the old one ORed with the clear window,
and the four lost-flag synchronizers' first stages. The enable registers
keep their old cones and get one ``sg13g2_or2_1`` each; the synchronizers'
cones are replaced. ``eco_function.tcl`` then::

  eco_function: 4 ends take a gate in front of their kept cone
  eco_function: 113 cone cells, 28 registers and 28 tie cells created
  eco_function: 6 new pins taken from a buffer nearer than their signal's root
  eco_function: 4 register inputs moved to new cones
  eco_function: 24 dead cells and 0 antenna diodes removed
  eco_function: 28 registers stitched between u_bridge.state\[2\]$_DFF_P_ and u_bridge.state\[4\]$_DFF_P_
  eco_spares: 90 spares and 27 tie cells made
  eco_spares: 171 port diodes, 11 unused input ports without one: HBURST[0] ... HWDATA[31]
  eco_route: detailed route took 295 s
  eco_route: 0 router markers left

Routing: the cause of the first attempts' stalls
------------------------------------------------

The first attempts routed for over 100 minutes without converging. With
``-verbose 1`` and a marker report each iteration, the detailed router left
2,122 markers after its first pass and 149 after the seventh, most of them
on ``cfg_valid[2]`` against ``u_partition1``'s obstruction (238 of 626 at
the second). The net's guides ended near its old pins, 2.0 mm from the new
cell that now reads it. A global route alone showed why::

  global_route -end_incremental -verbose      (net connected again in the session)
  [INFO GRT-0014] Routed nets: 0
  global_route -end_incremental -verbose      (net made again in the session)
  [INFO GRT-0014] Routed nets: 1

The incremental global router routes only nets made or connected in its
own session, and a pin connected again does not count, so routed nets that
an earlier session gave new pins kept their old guides.
``flow/common/eco_route.tcl`` now makes each such net again, with its ports,
type and rule, when ``ECO_REMAKE = 1`` (the functional ECO; release 3.0's
ECOs run without it and are unchanged). The same route then left no marker
after its third iteration, in 171 s.

Three more faults of the first attempts, each fixed in the scripts:

- A new cell read a buffer of a new register through a net that nothing
  drove, and sign-off's structure and equivalence checks failed on it (4
  undriven pins, 32 registers). ``eco_cones.py`` now takes such a buffer as
  the register's output and stops on any new pin whose net has no driver.
- The timing rounds resized three start cells, and the router moved them,
  which the frozen placement check failed. A resized start cell now keeps
  its new size only where it fits at its place among the start cells, and
  the route keeps every start cell locked.
- The new registers hung on clock leaves up to 828 um away. Each is now
  placed among its leaf's sinks.

Timing rounds
-------------

::

  eco_rounds: round 1 timing: slow_func -7.439 ns (85), fast_func 0.053 ns (0), fast_shift 0.053 ns (0)
    eco_repair: 35 weak drivers buffered
  eco_rounds: round 2 timing: slow_func -2.113 ns (6), fast_func 0.055 ns (0), fast_shift 0.055 ns (0)
    eco_repair: 3 start cells resized, 2 of them given their old size back, which did not fit
  eco_rounds: round 3 timing: slow_func -0.041 ns (3), fast_func 0.055 ns (0), fast_shift 0.055 ns (0)
  eco_rounds: round 4 timing: slow_func 0.010 ns (0), fast_func 0.054 ns (0), fast_shift 0.054 ns (0)

The new logic's long nets (the clear window's inputs from the partitions'
``cfg_valid`` registers and its outputs to the enable registers in the
column) start unbuffered, hence round 1. The run stopped at its limit of
three repair rounds with +0.010 ns, under the 0.05 ns aim. Two more rounds
on its final database, in a scratch folder at four threads, gave::

  eco_rounds: round 2 timing: slow_func 0.056 ns (0), fast_func 0.055 ns (0), fast_shift 0.055 ns (0)

so the ECO now allows five rounds and stops at the aim. The layout below is
feco_01's own, at +0.010 ns. The continuation's layout (feco_01m, the same
database after those two rounds and the flow's report and GDS steps) was
signed off in the same parts, for the record of the aim; its figures are in
the last section.

Sign-off of the ECO'd top
-------------------------

``signoff run signoff/iquique_cmp_eco.toml`` in three parts on this
layout: ``--only lock,design,bench,coverage,mutants``,
``--only logic,timing,layout,project,gatesim`` and ``--only decks``. Every
check passed except ``goals`` in the second part, whose locked bench
figures that part did not measure (the bench part measured them: 80 MS/s,
1 bin per cycle, 0 lost), and ``record`` in the third, which had no figure
to compare since the decks give none. No ``--release`` run and no single
run of every check was made.

========================  =====================================================
item                      feco_01
========================  =====================================================
frozen                    PASS 7 of 7: ports, pins, pin order, outline,
                          placement, clock tree; cells_moved 0, cells_added
                          397, cells_removed 24, cells_resized 4,
                          nets_rerouted 849
equiv, rtl                PASS 6 of 6 each
structure, crossings      PASS
slack                     setup +0.010 ns, hold +0.054 ns
clocks, electrical, sdc   PASS
routing                   PASS, 0 router violations
power, ir                 98.4 mW, 0.32%
drc, lvs                  PASS (2,756 s and 1,248 s)
bench, gatesim            PASS, 12 runs
coverage                  PASS, lines 99.28%, branches 97.95%
mutants                   28 of 30, 20 of 20 (survivors 9 and 12, as in 3.0)
========================  =====================================================

Of the 397 added cells, 177 are the patch's and 117 the spare set's; the
timing rounds added the other 103 (antenna diodes are not counted). The 24
removed cells are the replaced synchronizer cones'. The four resized cells
are start cells that the rounds upsized where they fit.

A run of ``--only bench,size,placement,frozen,goals`` read the ECO's
targets: ``goals`` 12 of 12 (cells_moved 0, cells_removed 24, cells_added
397 within 294 to 414, cells_resized 4, nets_rerouted 849, and the locked
bench and area goals).

Own checks on the same layout, each target of ``make eco-checks`` run by
hand with its settings, all pass:

- the partition inside the ECO'd GDS equals release 3.0's, cell for cell
  and shape for shape, and a copy with one added rectangle is told apart;
- scan flush of all 20 chains (the 28 new registers in chain 16, the 9
  spare flops, whose clocks are tied, left out);
- flat timing at sign-off's RC: setup +0.016 ns, hold +0.040 ns;
- clock slew at every one of 33,179 tree pins, worst 110.4 ps at typical;
- clock tree: ``core_clk`` 4.396 to 4.834 ns, skew 0.438 ns; trunk
  arrivals within 35 ps; 99.4% of the ``core_clk`` flops gated;
- the partition's ``core_clk`` budget in all four placements, skew 0.305 ns;
- four-state, TopMetal2 spacing, utilization, and the hand-off check on
  release 3.1's views;
- the strict antenna reading: no gate over 220 at either level, but 2 of
  the top's at 200.7, side by side at (432, 1064) um in the column, where
  sign_05 had none over 200. They are inputs of the new register
  ``u_clear_window.g_partition[3].count[5]``, which sits among its clock
  leaf's sinks in the column at the end of long new nets (``net8180`` on D,
  ``net8223`` on the scan input); the kit's rules and the ECO's antenna
  repair pass them;
- 148 top connections over 2 mm, worst slack +0.254 ns at maximum RC.

The first clock-tree and clock-region runs stopped on the spare flops,
whose clock pins have no clock; the flat clock scripts now leave out flops
whose clock pin a tie cell drives.

Pictures: ``runs/feco_01.png`` (the routed top), ``runs/feco_01_spares.png``
(the spare clusters) and ``runs/feco_01_cells.png`` (the patch's cells).

The continuation, feco_01m
--------------------------

Two more rounds on feco_01's final database (scratch folder, four
threads; the second round found the aim met and stopped), then the flow's
report and GDS steps, signed off with the same configuration pointed at
that layout: ``--only logic,timing,layout,project,gatesim`` passed every
check but ``goals`` (the bench figures again) and ``record`` (a scratch
name). Setup +0.056 ns, hold +0.055 ns, cells_moved 0, cells_added 398,
cells_removed 24, cells_resized 5, nets_rerouted 890, 98.4 mW, IR 0.32%,
0 router violations. Its DRC and LVS pass (``--only decks``).

What was not run
----------------

The clean one-command run of release 3.1, a ``--release`` run of the ECO's
configuration, and the partition's release run (its layout is release
3.0's and unchanged). The own checks ran first by hand and then as the one
target, ``make -o top-feco -o eco-handoff eco-checks`` (the ECO and the
views already built), which ended with ``eco-checks: exit status 0``; its
rate bound: 12 runs pass, worst 5 core edges.

