sign_07: release 4.0, make signoff and release from a clean clone (stopped in the top's ECO)
==========================================================================================

One command on a fresh clone of commit ``77d75fd`` with an empty build
folder, the lock folder beside the clone, and only ``PATH``, ``HOME`` (an
empty folder), ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the
environment::

  make -j4 signoff release SIGNOFF_CORES=4

It started at 20:38:52 UTC and make ended at 00:09:06 (3 h 30 min).
``signoff/pending`` was empty. The partition
was built, signed off and released; the top was built through detailed
routing and the first round of its timing ECO, which read setup -1.664 ns.
The cause was found on that round's extraction (below), and the run was
stopped at 23:44 UTC during the ECO's first routing, so the top's sign-off,
its release run and the own checks that need the top did not run. Release
4.0 is not signed off; release 3.1 (sign_06) stays the signed-off layout.

Partition
---------

::

  SIGNOFF PASS cmp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: setup +0.707 ns, hold +0.043 ns (fast, func; shift +0.055), 22.1 mW, IR drop 0.051%
           (0.62 mV), 19,160 cells at synthesis, 27,745 placed, utilization 58.7%, 0 DRC,
           lines 100%, branches 98.65%, mutants 93.3% and 95.0% (28 of 30, 19 of 20),
           clock skew 0.285 ns, clock slew 81.5 ps, port skew 0.140 ns, Metal5 66,884 um of wire

Release bars on the same layout::

  SIGNOFF PASS cmp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults   (release)

The partition's release run, already under way when the top's ECO stage
was stopped, completed with the verdict above, and make then ended at
00:09:06 UTC with exit status 2 (release run status file 0, sign-off 0). Survivors of the mutants are 21 and
28 of the 30 and 109 of the control set of 20, as in sign_05.

Against release 3.1's partition (sign_05's, which release 3.1 reused):
setup +0.707 ns (+0.593), hold +0.043 ns (+0.042), 22.1 mW (22.4 mW), IR
drop 0.051% (0.05%).

Rows of the partition's items:

- L12 (port budgets with the trunk's clock variation): the partition is
  built and signed off against 3.3 ns, 11.2 ns and a minimum of -0.1 ns at
  ``adc_bus`` (sign-off's timing items and slack +0.707 ns, hold +0.043 ns).
  ``make top-port-budget`` needs the top and did not run.
- D1 (grid on Metal5 and TopMetal1): sign-off's grid, IR and DRC items
  pass on the release layout; IR drop 0.051%.
- L17 (spares): the partition's spare cells are in the signed-off layout.
- Own checks run by hand on the partition after the stop, in the clone:
  ``make scan-flush-partition`` passes (4 chains, every bit at its traced
  length); the strict antenna reading of the partition's GDS finds 2 gates
  over the kit's 200 (203.1 at (896.36, 104.82) and (896.36, 102.86) um)
  and none over 220, so the check passes at its bar of 220 but release 4.0's
  aim of none over 200 is not met at the partition.

Top
---

The top was built on this partition through global route with no
overflow, detailed routing, the final report and the GDS. The ECO's first
round, timed on its own extraction::

  eco_rounds: round 1 timing: slow_func -1.664 ns (68), fast_func -0.108 ns (7), fast_shift -0.971 ns (53)
  eco_repair: 47 weak drivers buffered

The worst path ran from a lane input's counter (clock 4.392 ns) to
``u_framer.write_data[19]`` (clock 3.627 ns early), both below the framer's
gate. The clock balance of ``418f42c`` estimated clock wires as Metal5's,
and on the routed top sign-off's maximum-RC extraction read every group
later than that estimate, by 0.3 to 0.9 ns, and followed the platform's
clock wire within 0.08 ns (table in ``runs/top_19.rst``). Commit
``3befd58`` puts the balance back on the platform's wire.

Not run in sign_07: the top's sign-off and release runs, ``make
top-port-budget``, the flat timing and clock checks, the hand-off views and
``make handoff-check``, the top's strict antenna reading, TopMetal2 spacing
and utilization. Rows L13 and L18 stay open.


Development run after the stop (top_20)
---------------------------------------

The top of commit ``77d75fd`` with ``3befd58``'s clock balance, built in a
development build on a partition built from the same partition sources
(``1cac15c``, whose partition files equal ``77d75fd``'s) at 6 threads, from
the clock tree on (placement reused):

::

  clock_balance: core_clk points aim at 4.342 ns; point spreads 0.037 to 0.136 ns
  after the tree: setup +0.04 ns, hold +0.09 ns (placement parasitics)
  global route: no overflow; 2 setup endpoints under the 0.15 ns margin, repaired to +0.203 ns
  detailed route: 0 violations
  eco_rounds: round 1 timing: slow_func -1.236 ns (76), fast_func -0.131 ns (3), fast_shift -1.095 ns (75)
  eco_rounds: round 2 timing: slow_func -0.194 ns (12), fast_func 0.032 ns (0), fast_shift 0.032 ns (0)
  eco_rounds: round 3 timing: slow_func 0.079 ns (0), fast_func 0.032 ns (0), fast_shift 0.033 ns (0)

Round 1's worst path is the one of sign_07 (a lane input's counter through
the framer's word select to ``u_framer.write_data[20]``), now with 0.25 ns
of clock skew instead of 0.77, and 8.4 ns of data path, 1.37 ns of it in
one ``sg13g2_a221oi_1`` driving 0.103 pF that the ECO's weak-driver step
buffers. The framer stands in the north strip (mean x 1,368 um; 1,858 um in
sign_06), away from the lane inputs' counters. The ECO brought setup from
-1.236 to -0.194 ns in one round (sign_05: -0.593 to -0.114 ns, then
+0.071), and to +0.079 ns in the third, over the 0.05 ns aim.

Sign-off's timing items on that ECO'd top, one run in the development
build (``signoff run signoff/iquique_cmp.toml --only slack,clocks,electrical
-j 4``)::

  PASS  slack        30 of 30 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       28 of 28 items passed
  figures: setup_slack_ns=0.07913 hold_slack_ns=0.032492

``make top-port-budget`` on it: 49 of 64 checks pass. Every flat setup and
hold slack is positive, every partition side passes, and ``adc_bus``
passes at both corners (top side 10.853 ns against 11.2 ns, hold +0.084 ns
fast and +0.080 ns slow past the partition's -0.1 ns minimum). The top side
of eight ``core_clk`` groups is still over 3.3 ns, far less than in sign_06
(which is in brackets): ``lane_valid`` 5.083 ns (4.23), ``cfg_rdata`` 4.582
(6.96), ``cfg_rvalid`` 3.826 (7.23), ``status_lost`` 3.692 (5.64),
``lane_data`` 3.522, ``status_busy`` 3.415 (6.33), ``cfg_valid`` 3.327. The
top side of the request stage's outputs to the partitions misses the
partition's hold minimum by 0.057 to 0.160 ns (``cfg_write``, ``cfg_addr``,
``cfg_wdata``, ``rate_level``, both corners), with flat hold slack +0.041
to +0.488 ns. Rows L12 and L13 stay open with these figures.

This top is a development run: not a clean clone, its partition built
apart, at 6 threads, and not through the rest of sign-off. Its merged GDS
is drawn in ``runs/top_20_gds.png`` (``make top-gds-picture``).
