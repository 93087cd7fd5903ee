sign_03: make signoff and release from a clean clone
===================================================

One command on a fresh clone of commit ``7847e81`` with an empty build
folder and no stage marked done by hand, a lock folder beside the clone::

  make -j4 signoff release SIGNOFF_CORES=4

It started at 06:08 UTC and ended at 10:41 (4 h 33 min) with exit status
2. The partition reads SIGNOFF PASS in its sign-off and release runs, and
its own ``core_clk`` skew now passes. The top misses setup by 0.107 ns at
the slow corner with maximum RC, so it reads SIGNOFF FAIL on ``slack``
alone, and the flat timing check fails on the same paths. The own clock
regions report stopped on the new layout, a fault of the report script.

What changed since sign_02
--------------------------

- The partition's ECO pads its early ``core_clk`` sinks (run ``part_07``).
  It padded the same 91 groups as on sign_02's partition, which this run
  rebuilt identically, and read the window at 0.303 ns.
- The top and the partition's benches are those of ``7847e81``: the lost
  run's ``clear_gates`` case is in, the gating run's ``busy_sweep`` case
  is not.

Verdicts
--------

Partition::

  SIGNOFF PASS cmp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults     (release)
  figures: setup +0.644 ns, hold +0.043 ns, 22.3 mW, IR drop 0.05%, 0 DRC, 19,160 cells at synthesis,
           mutants 27 of 30 and 19 of 20, coverage 100% and 98.65%

Top::

  FAIL  slack        29 of 30 items passed
  SIGNOFF FAIL iquique_cmp (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
  SIGNOFF FAIL iquique_cmp (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, faults   (release)
  setup/func/slow_1p08V_125C  -0.10659 ns, u_output_buffer.g_read_sync[10].u_sync.data_out$_SDFF_PN0_/Q
    to u_clock_control.partition_enable[2]$_SDFF_PN1_/D; 4 of 2138 endpoints miss
  figures: hold +0.066 ns, 97.6 mW, IR drop 0.32%, 0 DRC, mutants 28 of 30 and 20 of 20,
           coverage 99.27% and 97.71%

The top's ECO read -0.599, -0.421 and -0.024 ns before its three rounds and
-0.107 ns after the third. Run ``top_16`` finds the cause, a
``sg13g2_nand4_1`` driving 336 um of wire that sizing cannot mend, and
shows the fix on this run's layout (+0.121 ns in sign-off's slack check).

Own checks
----------

=======================================  =====================================  =======
check                                    result                                 verdict
=======================================  =====================================  =======
partition ``core_clk`` budget, each      1.589 to 1.893 ns, skew 0.303 ns       pass
placement                                (0.382 in sign_02)
``core_clk`` insertion and skew          4.296 to 4.742 ns, 0.446 ns            pass
trunk arrivals at the partition pins     spread 61 ps                           pass
gated ``core_clk`` flops                 99.5%                                  pass
clock-pin slew, typical                  127.0 ps worst (bar 150)               pass
flat timing, sign-off's RC               setup -0.107 ns, hold +0.043 ns        fail
scan flush, 4 and 20 chains              every bit at its traced length         pass
four-state, TopMetal2 spacing,           as in sign_02                          pass
utilization, hand-off, rate bound
clock regions report                     stopped: no regional gate for the top  fail
=======================================  =====================================  =======

Each bad-input run failed as expected. The clock regions report looked for
the top's regional gate behind delay cells only, and this run's trunk put a
``sg13g2_buf_1`` pad in front of it. The script now looks through the two
smallest buffers as well; run again on this layout it writes
``runs/sign_03_clock_regions.txt``, and its bad inputs still stop it. The
partition's skew is 0.303 ns in every placement at the slow corner and
0.123 ns at the fast corner.

Not run on this layout: ``make integration-pins`` (the integration notes
keep sign_02's tables, since release 1.0 is that layout).
