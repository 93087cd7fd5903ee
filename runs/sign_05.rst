sign_05: make signoff and release from a clean clone
===================================================

One command on a fresh clone of commit ``0ddfda9`` with an empty build
folder and no stage marked done by hand, a lock folder beside the clone,
and only ``PATH``, ``HOME`` (an empty folder), ``PDK_ROOT``, ``FLOW_HOME``
and ``PYTHON_EXE`` in the environment::

  make -j4 signoff release SIGNOFF_CORES=4

It started at 17:29:56 UTC and ended at 21:56:51 (4 h 27 min) with exit
status 0. Both levels read SIGNOFF PASS in their sign-off and release
runs, and every own check passed (``signoff: checks exit status 0``).

``signoff/pending`` of that commit held one row, for the project's own
strict antenna check (``checks:antenna-strict:...``), which the sign-off
command does not judge. That check passes in this run, and the row leaves
the list with this record.

What changed since sign_04
--------------------------

- Both ECOs put antenna diodes (``sg13g2_antennanp``) beside every SRAM
  input and, at the top, beside every cell input that a partition output
  drives (commit ``0326b93``, runs top_17 and part_08). The partition's
  ECO then extracts again and runs a second pin-buffer pass::

    eco_diodes: 680 diodes at SRAM inputs, 0 at cells that partition outputs drive   (partition)
    eco_pin_buffers: 2 macro pins over 0.45 ns, 5 macro outputs over 44 fF; 687 new or resized cells
    eco_pin_buffers: 8 macro pins over 0.45 ns, 1 macro outputs over 44 fF; 16 new or resized cells   (second pass)
    eco_clock_pads: core_clk window 0.3834 -> 0.3048 ns (limit 0.33); slow_func 0.5930 ns (0 failing)
    eco_diodes: 624 diodes at SRAM inputs, 264 at cells that partition outputs drive   (top)

- The top's ECO needed two repair rounds (sign_04 one)::

    eco_rounds: round 1 timing: slow_func -0.593 ns (6), fast_func -0.016 ns (1), fast_shift -0.964 ns (95)
      eco_repair: 9 weak drivers buffered
    eco_rounds: round 2 timing: slow_func -0.114 ns (1), fast_func 0.048 ns (0), fast_shift 0.048 ns (0)
      eco_repair: 4 weak drivers buffered
    eco_rounds: round 3 timing: slow_func 0.071 ns (0), fast_func 0.048 ns (0), fast_shift 0.048 ns (0)

Verdicts
--------

Partition::

  SIGNOFF PASS cmp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults     (release)
  figures: setup +0.593 ns, hold +0.042 ns, 22.4 mW, IR drop 0.05%, 19,160 cells at synthesis,
           bench 80 MS/s, 1 bin a cycle, 0 lost samples
  mutants 28 of 30 and 19 of 20, coverage 100% and 98.65% (sign-off and release)

Top::

  SIGNOFF PASS iquique_cmp: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS iquique_cmp: 31 passed; not applicable: frozen, rebuilt, faults     (release)
  figures: setup +0.071 ns, hold +0.048 ns, 98.2 mW, IR drop 0.32%, 0 DRC, 4,123 cells at synthesis
  mutants 28 of 30 and 20 of 20, coverage 99.27% and 97.71% (sign-off and release)

The release runs read the figures that the record runs wrote
(``runs/signoff.csv``, copied from the clone). Survivors at the top are
mutants 9 and 12, as in sign_04; in the partition 21 and 28 of the 30,
and 109 of the control set of 20, as in sign_04. The command set aside 8
partition mutants by its own rule (a RAM's idle pins, unused reads, order
of words or scan mode) and drew others in their place.

Own checks
----------

Every own check passed, and each bad-input run failed as expected:

=======================================  =====================================  =======
check                                    result                                 verdict
=======================================  =====================================  =======
partition ``core_clk`` budget, each      1.587 to 1.893 ns, skew 0.305 ns       pass
placement                                (adc_clk 0.795 to 0.871 ns)
``core_clk`` insertion and skew          4.392 to 4.831 ns, 0.439 ns            pass
trunk arrivals at the partition pins     2.898 to 2.938 ns, spread 40 ps        pass
gated ``core_clk`` flops                 99.5% (15,679 of 15,751)               pass
clock-pin slew, typical                  110.4 ps worst over 33,151 tree pins   pass
                                         (bar 150)
flat timing, sign-off's RC               setup +0.081 ns, hold +0.040 ns        pass
scan flush, 4 and 20 chains              every bit at its traced length         pass
hand-off views                           41 of 41 items                         pass
strict antenna, both levels              0 gates over 200 at any metal          pass
four-state, TopMetal2 spacing,           pass; rate bound worst 5 core edges    pass
utilization, rate bound                  in 12 runs
top connections over 2 mm                150, worst +0.269 ns                   listed
=======================================  =====================================  =======

The strict antenna check read, per level::

  antenna_strict: 0 gates over 200 at some metal, 0 over 220   (cmp_partition GDS, 9.0 min)
  antenna_strict: 0 gates over 200 at some metal, 0 over 220   (iquique_cmp GDS, 16.0 min)

sign_04's layouts had 2 gates over 220 in the partition and 12 in the
top's GDS.

After the run, in the same clone: ``make clock-regions
CLOCK_REGIONS_RUN=sign_05`` wrote ``runs/sign_05_clock_regions.txt``,
``make integration-pins PINS_RUN=sign_05`` wrote the integration notes'
tables (equal to sign_04's but for the run's name), and the merged GDS
picture ``sign_05_gds.png`` and the diode map ``sign_05_diodes.png``
(888 diodes at the top) were drawn from the run's final top.

Not run here: ``.ci/run`` (last passed on commit ``0326b93``, whose code
this commit carries unchanged).
