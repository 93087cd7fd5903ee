sign_08: release 4.0, make signoff and release
==============================================

One command, ``make -j4 signoff release SIGNOFF_CORES=4``, in a fresh
clone with an empty build folder, the lock folder beside the clone, and
only ``PATH``, ``HOME`` (an empty folder), ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` in the environment. The clone started at commit
``816ca23``. The command stopped three times on a fault in the top's flow
or its sign-off configuration; each time the fault was mended in a commit
of its own, the clone was moved to that commit (``git pull
--ff-only``), and the same command ran again on the same build folder.
Every stage is stamped with the content of its inputs, so a stage ran again
exactly when one of its inputs had changed, and was kept otherwise.

==========  ========  ==========================================================
start       commit    what ran, and where it stopped
==========  ========  ==========================================================
02:01:06    816ca23   partition to GDS, its ECO and views (02:44), its sign-off
                      (SIGNOFF PASS, 29); top synthesis and placement; the top's
                      clock tree stage stopped (``DPL-0033``), make ended 03:18:55
04:05:53    1dccc1c   top clock tree; global route ended with overflow
                      (``GRT-0116``); stopped by hand at 04:28
04:28:19    3ee5152   top floorplan, placement, tree, global route (no overflow),
                      detailed route (0 violations), ECO (three rounds, 05:12);
                      the top's sign-off failed its crossings item; stopped by
                      hand at 05:22
05:22:51    bd18a44   both sign-off runs, the release runs and the own checks on
                      the layouts above (no flow stage ran)
==========  ========  ==========================================================

The three mends:

- ``1dccc1c``, ``flow/iquique_cmp/clock_trunk.tcl``. The trunk placed the
  framer gate's root buffer ``clock_trunk_142`` (fixed) flush against the
  gate's enable register ``u_clock_control.framer_pass`` (fixed too). The
  repair after the tree sized that register up in place, from
  ``sg13g2_sdfrbpq_1`` to ``_2``, one site wider, so two fixed cells
  overlapped and the detailed placement check stopped the stage. A root
  buffer now keeps 4 free sites from every fixed cell.
- ``3ee5152``, ``flow/iquique_cmp/fastroute.tcl``. The partitions'
  abstracts block Metal1 to TopMetal1, so every east-west signal above
  them runs in the north strip. Three gcells of the strip at x = 2,275 to
  2,282 um, above ``u_partition1``, kept a one-track overflow through two
  sets of 30 extra iterations (Metal3 1, Metal5 2; one gcell on the
  partition's top edge with a capacity of 2). Metal3's adjustment went
  from 0.5 to 0.4; the floorplan and placement read the same file, so the
  top ran again from its floorplan. Global route then ended with no
  overflow after 3 extra iterations, at 29.3% on Metal3 and 15.3% on
  Metal5, and detailed routing took 18 minutes.
- ``bd18a44``, ``signoff/iquique_cmp.crossings.toml``. The synchroniser
  entry named ``u_output_buffer.read_pointer[10]`` and ``write_pointer[10]``,
  written when synthesis merged the Gray pointers' top bits with the
  binary pointers'. The netlist of this run has ``read_gray[10]`` and
  ``write_gray[10]`` as registers of their own, so those two names matched
  no crossing and the item failed (4 of 5). The entry now names the Gray
  registers alone; ``signoff run --only crossings`` on the same layout
  then passed 5 of 5 before the command was started again.

The partition's files are the same at all four commits, and its stages
ran once, at ``816ca23``. Its sign-off ran four times on that layout (the
second was stopped); the other three each read SIGNOFF PASS with 29 items
and the same figures to the last digit.

Verdicts
--------

::

  SIGNOFF PASS cmp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults            (release)
  SIGNOFF PASS iquique_cmp: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS iquique_cmp: 31 passed; not applicable: frozen, rebuilt, faults                      (release)
  release: cmp_partition exit status 0
  release: iquique_cmp exit status 0

``signoff/pending`` was empty.

===================================  =====================  =====================
figure (sign-off)                    ``cmp_partition``      ``iquique_cmp``
===================================  =====================  =====================
setup, func, slow, max RC            +0.626 ns              +0.097 ns
hold, fast, min RC (func; shift)     +0.067; +0.067 ns      +0.035; +0.035 ns
power, workload                      21.95 mW               102.63 mW
IR drop                              0.054% (0.65 mV)       0.417% (5.01 mV)
cells at synthesis (logic cells)     19,265 (17,855)        6,500 (6,045); 77,465
                                                            logic cells at all
                                                            levels
placed cells, utilization            27,666, 58.5%          14,932, 59.4%
die                                  1,184.34 um square     5,442.24 x 1,905.12 um
wire length                          1.151 m                1.832 m
coverage, lines and branches         100%, 98.75%           99.34%, 98.13%
mutants (own bench), control         28 of 30, 20 of 20     28 of 30, 20 of 20
survivors                            21, 29                 10, 13
sign-off clock skew, slew            0.277 ns, 66.4 ps      0.874 ns, 58.7 ps
DRC, router violations               0, 0                   0, 0
===================================  =====================  =====================

The bench item's occupancy figures are 0 lost samples at both levels for a
word every second cycle and for random 25%, 50% and 75% occupancy. The
partition's ``equiv`` item rests 6 of its 12,367 compare points on 20,000
random cycles (the lane packer's event queue and drain), and both levels'
mutant survivors are the ones listed in the README (partition 21 and 29
are the earlier 21 and 28, top 10 and 13 the earlier 9 and 12).

Top flow
--------

::

  spares: 100 spares and 30 tie cells in 10 clusters
  port_diodes: 171 diodes, 11 unused input ports without one
  global route: no overflow (Metal3 29.30%, Metal5 15.31%), 3 extra iterations
  detailed route: 0 violations
  eco_trunk: core_clk spread 0.064 ns after 4 rounds; adc_clk spread 0.069 ns after 3 rounds
  eco_pin_buffers: 48 macro pins over 0.35 ns
  eco_rounds: round 1 timing: slow_func -1.194 ns (36), fast_func -0.175 ns (5), fast_shift -0.927 ns (108)
  eco_rounds: round 2 timing: slow_func -0.192 ns (1), fast_func 0.034 ns (0), fast_shift 0.034 ns (0)
  eco_rounds: round 3 timing: slow_func 0.097 ns (0), fast_func 0.035 ns (0), fast_shift 0.035 ns (0)

The third round's timing is the first over the 0.05 ns aim, so the ECO
stopped there, and sign-off's setup and hold equal it. The merged GDS is
drawn in ``runs/sign_08_gds.png`` (``make top-gds-picture``).

Own checks
----------

``make signoff-checks`` runs every own check with ``make -k``. It ended
with exit status 2, so the command ended with status 2 at 07:06:43 UTC,
after both release runs (``release: cmp_partition exit status 0``,
``release: iquique_cmp exit status 0``). Three targets failed::

  clock_tree: FAIL skew core_clk: 0.912 ns, at most 0.7; earliest g_port[3].u_port.level_copy[0]$_DFF_P_/CLK
  clock_tree: PASS insertion core_clk: late arrivals 3.958 to 4.870 ns over 16049 sinks (22 SRAM pins), at most 5.1; latest g_port[0].u_port.answer_data[11]$_SDFF_PN0_/CLK
  port_budget: 50 of 64 checks passed in 2.8 min
  scan_flush: chain 2, core_clk, length 1239, traced 1239, 4988 pattern bits, 0 wrong
  scan_flush: FAIL, the simulation did not fail with 'chain 2 ('

- ``core_clk`` skew (review row L20, open). The partitions' sinks lie at
  4.368 to 4.718 ns and the trunk pins at 2.975 to 3.034 ns (spread
  58 ps); the extremes are both port-module registers. Sign-off's clocks
  item passes (28 of 28). The cause has not been traced.
- Port budgets (rows L12, L13, open). ``adc_bus`` passes (top side
  10.326 ns of 11.2, hold +0.088 and +0.079 ns past the minimum). The top
  side of ``cfg_rdata`` is 4.624 ns, ``cfg_rvalid`` 4.216, ``status_lost``
  4.100, ``status_busy`` 3.884, ``lane_data`` 3.514 and ``lane_valid``
  3.308 ns against 3.3 ns; ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` and
  ``rate_level`` miss the partition's hold minimum by 0.053 to 0.247 ns.
  Every flat setup and hold slack is positive (``lane_valid`` +0.617 ns).
- Scan flush bad input. The partition copy with chain 1's scan input tied
  low and the test enable of clock gate ``_30503_`` (which clocks
  ``g_lane[1].u_lane.u_coder.range_held[3]``) tied low fails on chain 1
  only; chain 2 shifts every bit. The cause has not been traced. The
  flush itself passes all 4 partition chains (1,239, 1,239, 1,239 and 132
  flops) and all 20 top chains.

The other own checks passed: flat timing 34 of 34 (setup +0.103 ns,
hold +0.023 ns in both modes), clock slew 12 of 12 (111.2 ps at typical
over 33,621 tree pins), insertion of every clock, the trunk arrivals, the
partition budgets (core 1.389 to 1.684 ns, skew 0.290 ns; adc 0.785 to
0.896 ns, skew 0.111 ns; within 5.2 ps across the four), gated flops
98.2% (15,732 of 16,027), TopMetal2 spacing, utilization 12 of 12,
four-state, the rate bound (worst 5 of 6 core edges over the 12 runs),
the port stages and lane hold (161,797 lane words), the clear-bit check,
the rate monitor's proof, the read pointer's bound (2.5 ns in both
modes, below 2.589 ns), the hand-off check (63 of 63), the clock
regions, ``make top-long-nets`` (219 connections over 2 mm, worst
+0.100 ns) and the strict antenna reading (no gate over 200 at either
level), and each check's bad input except the scan flush's.

After the run, in the same clone: ``make top-gds-picture``, and ``make
clock-regions clocking-tables CLOCK_REGIONS_RUN=sign_08
CLOCK_REGIONS_OUT=build/checks/clock_regions_sign_08`` (the check's own
measurement was named ``unnamed``, which ``make doc-tables`` refuses),
``make integration-references`` and ``make integration-spare-tables``.
The last wrote the partition's table and stopped on the top's::

  spares_table: FAIL port_diode_148 stands more than 20 um from every gate on link_rst_n

so ``doc/integration_spares_top.inc`` still gives run spares_02. The
measured clock regions are in ``runs/sign_08_clock_regions.txt``.

CI: ``.ci/run`` passed on a clean clone of ``bd18a44`` in 44 minutes,
beside the run.
