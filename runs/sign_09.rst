sign_09: release 4.1, make signoff and release
==============================================

One command, ``make -j4 signoff release SIGNOFF_CORES=4``, in a fresh
clone of commit ``4982e08`` with the lock folder beside the clone and
only ``PATH``, ``HOME`` (an empty folder), ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` in the environment. It started at 08:44:34 UTC and ended
at 10:14:00 UTC with exit status 2.

The build folder held a copy of run sign_08's partition and top folders
(``build/cmp_partition`` and ``build/iquique_cmp``), with the top's ECO
results removed. Every stage is stamped with the content of its inputs,
and between ``bd18a44`` and ``4982e08`` only
``flow/iquique_cmp/eco_trunk.tcl`` changed among them, so every stage of
both levels was found up to date except the top's ECO, which ran from
sign_08's routed top (08:46 to 09:05). The layouts of this run are
therefore sign_08's partition and a new ECO of sign_08's routed top.

What the ECO does differently
-----------------------------

On sign_08's layout the flat ``core_clk`` skew was 0.912 ns, both extremes
in the port modules. Two faults of ``eco_trunk.tcl`` were traced on that
routed top:

- It padded each early ``core_clk`` partition pin at the start of the
  partition's branch. The branch's last net (``clock_trunk_5``, ``_13``,
  ``_23``, ``_36``) also clocks the port module's gated group, so the pads
  (0.59 ns for ``u_partition0``, 0.42 ns for ``u_partition1``) delayed
  those registers as well, and they became the latest sinks.
- The step that brings the top's own groups to the partitions' mean
  arrival walked from the ``core_clk`` port while each net had one load.
  The port's antenna diode ``port_diode_143`` is a second load, so the walk
  stopped at the port and no group was padded, without an error; the
  ungated level copies stayed about 0.3 ns early and became the earliest
  sinks.

``4982e08`` gives each ``core_clk`` partition pin whose net has other
loads a ``sg13g2_buf_8`` of its own beside the tap's driver and puts the
pads in front of it, skips antenna cells in the walk, aligns the groups on
each tap as well as on the root, and stops the stage if there is no root
group or a partition tap without a group. The ``adc_clk`` pins are still
padded at their branch start.

Verdicts
--------

::

  SIGNOFF PASS cmp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults            (release)
  SIGNOFF PASS iquique_cmp: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS iquique_cmp: 31 passed; not applicable: frozen, rebuilt, faults                      (release)
  release: cmp_partition exit status 0
  release: iquique_cmp exit status 0
  signoff: checks exit status 2

``signoff/pending`` was empty at ``4982e08``.

===================================  =====================  =====================
figure (sign-off)                    ``cmp_partition``      ``iquique_cmp``
===================================  =====================  =====================
setup, func, slow, max RC            +0.626 ns              +0.088 ns
hold, fast, min RC (func; shift)     +0.067; +0.067 ns      +0.033; +0.033 ns
power, workload                      21.95 mW               102.70 mW
IR drop                              0.054% (0.65 mV)       0.417% (5.00 mV)
cells at synthesis (logic cells)     19,265 (17,855)        6,500 (6,045); 77,465
                                                            logic cells at all
                                                            levels
placed cells, utilization            27,666, 58.5%          14,941, 59.4%
die                                  1,184.34 um square     5,442.24 x 1,905.12 um
wire length                          1.151 m                1.832 m
coverage, lines and branches         100%, 98.75%           99.34%, 98.13%
mutants (own bench), control         28 of 30, 20 of 20     28 of 30, 20 of 20
survivors                            21, 29                 10, 13
sign-off clock skew, slew            0.277 ns, 66.4 ps      0.583 ns, 58.7 ps
DRC, router violations               0, 0                   0, 0
===================================  =====================  =====================

The partition's figures equal sign_08's to the last digit. The mutant
survivors are the ones listed in the README.

Top ECO
-------

::

  eco_trunk: core_clk top registers at 4.233 ns, so the pins aim at 2.734 ns or the latest pin
  eco_trunk: u_partition0/core_clk has a buffer of its own on the tap of clock_trunk_5
  eco_trunk: u_partition1/core_clk has a buffer of its own on the tap of clock_trunk_13
  eco_trunk: u_partition2/core_clk has a buffer of its own on the tap of clock_trunk_23
  eco_trunk: core_clk spread 0.051 ns after 6 rounds
  eco_trunk: adc_clk spread 0.069 ns after 4 rounds
  eco_trunk: core_clk partition registers at 4.480 ns on average, the top's groups on clock_trunk_0_out aim there
  eco_trunk: core_clk 3 groups on the root and 4 on the partitions' taps
  eco_trunk: 18 pad cells
  eco_trunk: 48 partition outputs buffered
  eco_pin_buffers: 48 macro pins over 0.35 ns
  eco_rounds: round 1 timing: slow_func -1.196 ns (40), fast_func 0.034 ns (0), fast_shift -1.055 ns (203)
  eco_rounds: round 2 timing: slow_func -0.185 ns (2), fast_func 0.032 ns (0), fast_shift 0.032 ns (0)
  eco_rounds: round 3 timing: slow_func 0.088 ns (0), fast_func 0.033 ns (0), fast_shift 0.033 ns (0)

``u_partition3``'s tap net has no other load, so its pin needs no buffer
of its own. Each routing round left 0 router markers. The third round's
timing is the first over the 0.05 ns aim, so the ECO stopped there, and
sign-off's setup and hold equal it. The merged GDS is drawn in
``runs/sign_09_gds.png`` (``make top-gds-picture``).

Own checks
----------

``make signoff-checks`` runs every own check with ``make -k``. It ended
with exit status 2 on two targets::

  port_budget: 58 of 64 checks passed in 2.7 min
  port_budget: FAIL: top side cfg_valid, top side lane_data, top side cfg_rdata, top side cfg_rvalid, top side status_busy, top side status_lost
  scan_flush: chain 2, core_clk, length 1239, traced 1239, 4988 pattern bits, 0 wrong
  scan_flush: FAIL, the simulation did not fail with 'chain 2 ('

- Port budgets (review rows L12, L13). ``adc_bus`` passes (top side
  10.326 ns of 11.2, hold +0.088 and +0.079 ns past the minimum). The top
  side of ``cfg_rdata`` is 4.428 ns, ``status_lost`` 4.116, ``cfg_rvalid``
  4.019, ``status_busy`` 3.683, ``cfg_valid`` 3.617 and ``lane_data``
  3.340 ns against 3.3 ns. Every hold margin is met (sign_08 missed four)
  and every flat slack is positive. On the worst path, from
  ``u_partition3/cfg_rdata[5]`` to ``g_port[3].u_port.answer_data[5]``,
  the NAND at the pin (x 4,858 um) feeds an inverter placed at x 2,754 um,
  above ``u_partition1``, and the data goes 2.1 mm west and back through
  ten buffers (3.6 ns; ``build/checks/port_budget/paths_flat_slow.txt``,
  placement read from the routed database).
- Scan flush bad input. In the partition copy with chain 1's scan input
  tied low and the test enable of clock gate ``_30503_`` (which clocks
  ``g_lane[1].u_lane.u_coder.range_held[3]``) tied low, the flush fails
  chain 1 only; chain 2 shifts all 1,239 flops with no bit wrong. The
  gate's functional enable is driven by NAND ``_28737_``; its value during
  the flush was not traced. The flush itself passes all 4 partition and
  all 20 top chains.

Both stand in ``signoff/pending`` with these figures.

``make checks-clock-tree`` passed 10 of 10::

  clock_tree: PASS insertion core_clk: late arrivals 4.261 to 4.819 ns over 16049 sinks (22 SRAM pins), at most 5.1; latest g_port[3].u_port.cfg_addr[2]$_DFF_P_/CLK
  clock_tree: PASS skew core_clk: 0.558 ns, at most 0.7; earliest g_port[3].u_port.cfg_write$_DFF_P_/CLK
  clock_tree: PASS skew adc_clk: 0.188 ns, at most 0.7; earliest u_partition3/u_buffer.read_pointer_adc[9]$_SDFF_PN0_/CLK
  clock_tree: PASS skew link_clk: 0.613 ns, at most 0.7; earliest u_output_buffer.read_gray[4]$_SDFFE_PN0P_/CLK
  clock_tree: PASS skew hclk: 0.494 ns, at most 0.7; earliest u_ahb_slave.state[5]$_DFF_P_/CLK
  clock_tree: PASS trunk arrivals: u_partition0 3.051, u_partition1 2.978, u_partition2 3.013, u_partition3 2.998 ns, spread 73 ps, at most 150

The partitions' own sinks lie at 4.369 to 4.729 ns; the earliest and
latest sinks are still port-module registers of ``g_port[3]``, at 4.261
and 4.819 ns.

The other own checks passed: flat timing 34 of 34 (setup +0.100 ns,
hold +0.028 ns in both modes), clock slew 12 of 12 (111.2 ps at typical
over 33,649 tree pins), the partition budgets (core 1.387 to 1.681 ns,
skew 0.290 ns; adc 0.785 to 0.896 ns, skew 0.111 ns; within 4.3 ps
across the four), gated flops 98.2% (15,732 of 16,027), TopMetal2
spacing, utilization 12 of 12, four-state, the rate bound (worst 5 of 6
core edges), the port stages and lane hold, the clear-bit check, the
rate monitor's proof, the read pointer's bound, the hand-off check (63 of
63), the clock regions, ``make top-long-nets`` (222 connections over
2 mm, worst +0.134 ns) and the strict antenna reading (no gate over 200
at either level), and each check's bad input except the scan flush's.

After the run, in the same clone: ``make top-gds-picture``, ``make
doc-tables DOC_RUN=sign_09
CLOCK_REGIONS_OUT=build/checks/clock_regions_sign_09`` and ``make
clock-regions CLOCK_REGIONS_RUN=sign_09
CLOCK_REGIONS_OUT=build/checks/clock_regions_sign_09``. ``make
doc-tables`` wrote every table but the top's spare table, whose writer
stopped::

  spares_table: FAIL port_diode_142 stands more than 20 um from every gate on adc_rst_n

A scratch reading of the same rule over all 171 port diodes found three
over 20 um: ``port_diode_142`` (``adc_rst_n``, 110.6 um),
``port_diode_146`` (``hresetn``, 22.3 um) and ``port_diode_148``
(``link_rst_n``, 169.9 um), the nearest gate on each net being a hold
buffer (``hold10964``, ``hold10955``, ``hold10956``); on sign_08's layout
the same reading found ``port_diode_148`` alone. ``doc/integration_spares_top.inc``
still gives run spares_02. The measured clock regions are in
``runs/sign_09_clock_regions.txt``.

CI: ``.ci/run`` passed on a clean clone of ``4982e08`` (09:30 to 10:06).
