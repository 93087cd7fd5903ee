sign_04: make signoff and release from a clean clone
===================================================

One command on a fresh clone of commit ``6617357`` with an empty build
folder and no stage marked done by hand, a lock folder beside the clone::

  make -j4 signoff release SIGNOFF_CORES=4

It started at 11:28 UTC and ended at 15:53 (4 h 25 min) with exit status 2. The
partition reads SIGNOFF PASS in its sign-off and release runs. The top
meets every check, setup included (+0.010 ns), but its sign-off and release
runs read SIGNOFF FAIL on one item: the pending row
``iquique_cmp:slack:setup/func/slow_1p08V_125C``, kept in that commit for
sign_03's miss, had nothing under it any more, and the sign-off command
fails a pending row under which nothing fails. Run sign_04r judged the same
layouts again with that row and the flat timing row taken out of
``signoff/pending`` (as in commit ``a6587ed``).

A row of ``signoff/pending`` for an item that a signing run is meant to
fix has to leave the list before the run starts: a listed item that passes
fails the verdict just as an unlisted item that fails does.

What changed since sign_03
--------------------------

- The top's ECO buffers weak drivers of long wires before sizing (commit
  ``10c29cb``, run top_16). In its first timing round it buffered 17
  drivers, among them the three ``sg13g2_nand4_1`` on the partition-enable
  paths that failed sign_03 (-0.485 to -0.585 ns before the round, 1.6 to
  1.7 ns of slew), and predicted +0.056 ns; routed, the second round read
  +0.010 ns and stopped with no failing endpoint::

    eco_rounds: round 1 timing: slow_func -0.599 ns (11), fast_func 0.062 ns (0), fast_shift -0.959 ns (87)
    eco_rounds: round 2 timing: slow_func 0.010 ns (0), fast_func 0.066 ns (0), fast_shift 0.066 ns (0)

- The partition rebuilt identically: its pad ECO read the window
  0.3807 -> 0.3028 ns, and its sign-off figures equal sign_03's.
- Benches of ``6617357`` (the gating run's ``busy_sweep`` case is in).

Verdicts
--------

Partition::

  SIGNOFF PASS cmp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults     (release)
  figures: setup +0.644 ns, hold +0.043 ns, 22.3 mW, 19,160 cells at synthesis,
           bench 80 MS/s, 1 bin a cycle, 0 lost samples

Top, in sign_04::

  FAIL  slack        30 of 31 items passed
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
        iquique_cmp:slack:setup/func/slow_1p08V_125C: remove the row
  SIGNOFF FAIL iquique_cmp (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
  SIGNOFF FAIL iquique_cmp (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, faults   (release)
  figures: setup +0.010 ns, hold +0.066 ns, 97.6 mW, IR drop 0.32%, 0 DRC, 4,123 cells at synthesis,
           mutants 28 of 30 and 20 of 20, coverage 99.27% and 97.71%

The partition's release run reads mutants 28 of 30 and 19 of 20, coverage
100% and 98.65%, IR drop 0.05%.

Top, in sign_04r (the same layouts and files, ``signoff/pending`` of
``a6587ed``, which holds only a row of the project's own checks)::

  SIGNOFF PASS iquique_cmp: 30 passed; not applicable: frozen, rebuilt, faults, record
  figures: setup_slack_ns=0.010043 hold_slack_ns=0.066266 power_mw=97.576 (the same as in sign_04)
  SIGNOFF PASS iquique_cmp: 31 passed; not applicable: frozen, rebuilt, faults   (release, 15:38 to 16:49)

sign_04r ran ``signoff run signoff/iquique_cmp.toml --record -j 4`` in a
copy of the clone (commit ``6617357`` with ``signoff/pending`` of
``a6587ed`` and sign_04's ``runs/signoff.csv``), on copies of sign_04's
``build/cmp_partition``, ``build/iquique_cmp`` and the partition's
sign-off report, from 14:58 to 16:13 UTC, beside sign_04's own runs. The
release run read the figures that sign_04's record run had written, which
the full run's record left unchanged.

Own checks
----------

Every own check passed (``signoff: checks exit status 0``), and each
bad-input run failed as expected:

=======================================  =====================================  =======
check                                    result                                 verdict
=======================================  =====================================  =======
partition ``core_clk`` budget, each      1.589 to 1.893 ns, skew 0.303 ns       pass
placement
``core_clk`` insertion and skew          4.299 to 4.739 ns, 0.440 ns            pass
trunk arrivals at the partition pins     spread 60 ps                           pass
gated ``core_clk`` flops                 99.5%                                  pass
clock-pin slew, typical                  127.0 ps worst (bar 150)               pass
flat timing, sign-off's RC               setup +0.010 ns, hold +0.043 ns        pass
scan flush, 4 and 20 chains              every bit at its traced length         pass
hand-off views                           41 of 41 items                         pass
four-state, TopMetal2 spacing,           as in sign_03                          pass
utilization, rate bound (worst 5 core
edges in 12 runs)
top connections over 2 mm                136, worst +0.052 ns                   listed
=======================================  =====================================  =======

``make antenna-strict`` is not part of commit ``6617357``; it ran on this
run's GDS files from a later checkout (commit ``ac5671a``'s script)::

  cmp_partition  FAIL cumulative metal ratio: 2 gates over 220, 6 between 200 and 220
  iquique_cmp    FAIL cumulative metal ratio: 12 gates over 220, 34 between 200 and 220

The same markers as on sign_03 (runs top_17 and part_08); this commit has
no ECO diodes. The clock regions table (``runs/sign_04_clock_regions.txt``)
was written from a later checkout with the same script, into a scratch
folder. The picture ``sign_04_gds.png`` is the merged top GDS.
