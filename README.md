# Iquique-CMP

Iquique-CMP is the digital back end of a 32-channel TPC front-end chip. It
takes sample pairs from the ADC array, requantizes them at one of four rate
levels, codes them with adaptive binary range coders and frames the coded
streams onto a 16-bit, 80 MHz uplink. Four copies of the hardened partition
`cmp_partition` (8 channels, 2 coder lanes, 3 two-port SRAMs each) sit under
the top `iquique_cmp`, which holds the rate monitor, framer, two output
buffers, the AHB-Lite register file and the regional core_clk gates. The
target is IHP SG13G2 at 117.5 MHz with OpenROAD-flow-scripts.

![The merged GDS of release 3.1's top, run sign_06, partitions and SRAMs drawn with their content](runs/sign_06_gds.png)

The machine's `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts. Release 3.1 is the signed-off design (run sign_06,
commit `3886d20`). The sources on `main` are release 4.0's. Its first
signing run (sign_07, commit `77d75fd`) signed off and released the
partition, and stopped in the top's timing ECO, whose cause is fixed on
`main` since (`3befd58`). Since then `main` mends four defects that change
both levels (gaps in the ADC words coded inside the lanes, `lane_valid`
held at a restart and a core reset, the clear bit kept through a core
reset, and a 2.5 ns bound on the read pointer's crossing; see below), so
sign_07's partition is no longer `main`'s, and no signing run has built
`main`. A development build of `main`'s sources (runs part_10 and top_21)
routes both levels and meets the top's ECO aim, and sign-off's slack and
clock items pass on it, but release 4.0 is not signed off at either level.
On `main`, release 3.1's counter-clear window is in the mainline RTL, each
partition has a port module in the north strip above it, the partition is
constrained with the specification's port budgets and has its grid on
Metal5 and TopMetal1, and the top's scan enable has a tree of its own.
`make signoff` on `main` builds release 4.0, and every earlier release is
built from its own commit.

## Releases

| release | commit | run | command | verdict |
|---|---|---|---|---|
| 1.0 | `f31173e` | sign_02 | `make -j4 signoff release SIGNOFF_CORES=4` | SIGNOFF PASS at both levels |
| 2.0 | `6617357` (judged with `signoff/pending` of `a6587ed`) | sign_04, sign_04r | `make -j4 signoff release SIGNOFF_CORES=4` | SIGNOFF PASS at both levels (sign_04r) |
| 3.0 | `0ddfda9` | sign_05 | `make -j4 signoff release SIGNOFF_CORES=4` | SIGNOFF PASS at both levels |
| 3.1 | `3886d20` | sign_06 | `make -j4 signoff release eco-signoff eco-release eco-checks ECO_RUN=sign_06 SIGNOFF_CORES=4` | SIGNOFF PASS at both levels, signed off |
| 4.0 | `77d75fd` (first run); `main` since, not run | sign_07 | `make -j4 signoff release SIGNOFF_CORES=4` | sign_07: partition SIGNOFF PASS in sign-off (29) and release (30), top stopped in its ECO at setup -1.664 ns; `main`'s later sources not signed off at either level |

Each command runs on a clean clone of its commit with an empty build
folder, the lock folder beside the clone, and only `PATH`, an empty
`HOME`, `PDK_ROOT`, `FLOW_HOME` and `PYTHON_EXE` in the environment. The
locked limits are the same for every release.

## Release 4.0, in progress

### Four defects mended after sign_07

These change the RTL or the constraints of both levels, so release 4.0
needs a new signing run of `main`:

- Gaps in the ADC words (review row T9). A word that was not contiguous
  started a position event for each of its samples, four uplink words a
  sample, so a valid word in every second `adc_clk` cycle, or random 25%
  to 75% occupancy, saturated the uplink and lost most samples. While gap
  mode is on (from a position event until 256 contiguous words in a row),
  each word's step is now coded inside the lanes as gap bins, split
  between the word's two samples, with a 10-bit extension for long steps.
  The specification's word placement and binarizer, the interface's
  `position_event`, the model, its decoder and the vectors follow. The
  bench's new `occupancy` run prints `lost_samples` 0 for each pattern,
  and the full-occupancy workload keeps its figures. A restart now also
  loses samples of other lanes whose gap bins lay in a discarded segment
  (stated in the specification), and sparse traffic of one word every 28
  to 39 cycles fills the uplink with segment ends without losing samples
  (row T13, open).
- `lane_valid` at a restart and a core reset (row T10). The partition
  masks `lane_valid` with `restart`, `core_rst_n` and their registered
  copies. The path from those ports to `lane_valid` crosses the partition;
  on top_21b its flat setup slack is +0.623 ns.
- The clear bit through a core reset (row T11). `request_clear` has no
  reset and is loaded only with a new request, so a clear lands whole or
  is cancelled whole; a clear whose request reached the adc side takes
  effect even if the write then ends with ERROR, as `doc/interface.rst`
  now states. `make lost-clear` checks the bit in every run.
- The read pointer's crossing (row T12), bounded at 2.5 ns in both modes
  so that two pointer steps never reach one core edge together, with
  0.7 ns of skew in each domain (`make read-pointer-bound`).

The partition's synthesized area is 709,493 um2 against 711,580 um2 for
sign_07's sources, so its die (1,184.1 um) still fits the top's floorplan:
the gap fields and the timestamp share one field of the lanes' sample
queues, and each lane counts its own sequence numbers. The documents also
close ten gaps that a reader met in the interface, the specification and
the model notes.

`.ci/run` (which runs `make ci`) passed on a clean clone of `2ac121b` in
41 minutes with only `PATH` and an empty `HOME`; the later commits change
run records and this file.

Development build of these sources (runs part_10 and top_21,
`runs/top_21.rst`, picture `runs/top_21_gds.png`; a dev build folder, 6
partition and 8 top threads, the same flow as `make signoff`):

| level | result |
|---|---|
| `cmp_partition` | routed and ECO'd; sign-off slack, clocks, routing and placement pass, setup +0.614 ns, hold +0.057 ns |
| `iquique_cmp` | top_21: global route no overflow, ECO +0.052 ns after three rounds, sign-off electrical failed on one clock trunk buffer with 9 loads; top_21b, with `clock_trunk.tcl` keeping a root to 8 branches: ECO -1.238, -0.034, +0.122 ns in three rounds (aim 0.05 met), hold +0.030 ns; sign-off slack (30/30), clocks (28/28) and electrical (19/19) pass |

`make top-port-budget` on top_21b passes 50 of 64 checks: `adc_bus`
passes, eight `core_clk` groups take 3.46 to 4.61 ns of top side against
3.3 ns, and three request-stage outputs miss the partition's hold minimum
by 0.07 to 0.23 ns with positive flat hold (rows L12 and L13 stay open).

### sign_07

Run sign_07 (`runs/sign_07.rst`), one command on a clean clone of
`77d75fd`, 20:38 to 00:09 UTC:

| level | sign-off | release | figures |
|---|---|---|---|
| `cmp_partition` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | setup +0.707 ns (3.1: +0.593), hold +0.043 ns (+0.042), 22.1 mW, IR drop 0.051%, 0 DRC, mutants 28/30 and 19/20, lines 100%, branches 98.65% |
| `iquique_cmp` | not run | not run | routed; the ECO's first round read setup -1.664 ns (68 endpoints); stopped |

The partition is built against the specification's port budgets (row
L12), with its grid on Metal5 and TopMetal1 (row D1) and its spare cells
(row L17). The top's ECO met a clock balance that estimated clock wires
as Metal5's (`418f42c`): sign-off's maximum-RC extraction of the routed
top reads every group of sinks 0.3 to 0.9 ns later than that estimate and
within 0.08 ns of the platform's clock wire, and the framer's registers
stood 0.77 ns before the lane inputs that feed them. `3befd58` puts the
balance back on the platform's wire. The partition's strict antenna
reading (run by hand after the stop) finds 2 gates at 203.1, over the
kit's 200 and under the check's 220 bar. The top's sign-off, release,
`make top-port-budget`, hand-off and the top's own checks did not run, so
rows L13 and L18 stay open, and release 3.1 stays the signed-off layout.
A development top with `3befd58`'s balance on the same partition sources
(run top_20, in `runs/sign_07.rst`) routes with 0 violations, and its ECO
goes from -1.236 ns to -0.194 ns and then +0.079 ns in three rounds;
sign-off's slack, clocks and electrical items pass on it (setup +0.079 ns,
hold +0.032 ns). `make top-port-budget` on it passes 49 of 64 checks: the
`adc_bus` budget and hold margins pass at both corners, but eight
`core_clk` groups still take 3.33 to 5.08 ns of top side against 3.3 ns
(sign_06: up to 7.23 ns), and four request-stage outputs miss the
partition's hold minimum by 0.06 to 0.16 ns with positive flat hold slack.
No signing run has built it.

Release 4.0 is the next base layout of both levels. What is on `main`,
with the runs that showed each part:

- The counter-clear window of release 3.1 in `rtl/` and `tb/` (review row
  T8). The functional-ECO machinery that applied it as a patch is retired,
  since release 3.1 is built from `3886d20`.
- A port module for each partition, `g_port[p].u_port`
  (`rtl/cmp_partition_port.sv`, review row L16), which holds the top's
  first register of every `core_clk` path to and from its partition: a
  request stage, copies of the level and restart registers, return and
  status stages and a two-entry skid buffer for each lane stream. A
  partition register access takes two more core edges (13 wait states at
  most), a lane word and the status flags one more, the rate level and
  restart none; `doc/interface.rst` and the specification give each
  latency, and the review of the change found no fault. The top flow puts
  each module in a placement region in the north strip above its partition
  (`flow/iquique_cmp/port_place.tcl`, floorplan check `port modules`) and
  hangs its gated registers on a tap at the end of their partition's
  `core_clk` branch.
- The partition's constraints carry the specification's port budgets
  (3.3 ns for every `core_clk` port, 11.2 ns and a minimum of -0.1 ns for
  `adc_bus`, review row L12). Run part_09: the partition closes against
  them (setup +0.631 ns, hold +0.045 ns, sign-off's timing and electrical
  checks pass).
- The partition's grid on Metal5 and TopMetal1 over the whole partition
  (review row D1). Run pdn_02: `check_power_grid` clean, Metal5 use 3.13%
  at global route, IR drop 0.050% (VDD) and 0.061% (VSS), DRC clean.
- A scan enable tree at the top (`flow/iquique_cmp/scan_tree.tcl`): on a
  placed top, `scan_en` reaches the farthest port-module flop 7.4 ns after
  the port (about 49.7 ns before, through a chain of buffers).
- Spare cells in the base layout of both levels, about 1% of the cells,
  tied, `dont_touch` and off the scan chains, and the top's 171 input-port
  diodes made by the base flow (runs spares_01 and spares_02, listed in
  `doc/integration_spares_partition.inc` and under Status).
- The top's timing ECO runs to its 0.05 ns setup aim (at most five rounds).
- The cause of release 3.1's earlier `link_clk` and `hclk` arrivals
  (review row L15), and the hand-off corrections below.

Development runs of the top on release 3.1's partition views: in run
top_18 (`runs/top_18.rst`) the placed top passed every floorplan check
(36 of 36, the port modules above their partitions), but global route
stopped on setup (-0.416 ns at `g_port[3].u_port.level_copy[0]`) and a
one-track overflow. Run top_19 (`runs/top_19.rst`, picture
`runs/top_19_strip.png`) found three causes (review row L18): the level
copies carried the rate monitor's whole next-level logic, which now
chooses between threshold compares registered one edge ahead (rate bound
still worst 5 of 6 core edges, and proved equal to the specification's
rule by `make rate-monitor-proof`); 1,175 tie cells stood over 50 um from
their loads, now moved beside them; and the global router's parasitics
read the port modules 0.6 to 0.85 ns early, which led to a clock balance
on Metal5's wire that sign_07 then showed to be wrong after routing (see
above). The top routes globally with no overflow (Metal3 30.6%, Metal5
17.1%) and setup +0.30 ns, hold +0.23 ns at global-route parasitics, and
the clock-tree stage takes under a minute (about an hour in top_18).

## Release 3.1

Release 3.1 is release 3.0's routed top with a functional ECO (review row
T5), spare cells and a diode at each read input port, over the unchanged
partition, and the hand-off corrections (rows H1 to H3, D1, L14). Its
layouts are those of run sign_06, built from commit `3886d20` in one
command:

    make -j4 signoff release eco-signoff eco-release eco-checks ECO_RUN=sign_06 SIGNOFF_CORES=4

The `eco-*` and `top-feco` targets named in this section and in the targets
table below are those of commit `3886d20`; `main` retired them.

It ran 4 h 49 min and ended with exit status 0. Later commits add `make
floorplan-tables` and `make eco-bench-released`, the run record and the
documents' tables from sign_06; they change no source of either layout.

| level | release verdict | sign-off verdict |
|---|---|---|
| `cmp_partition` (release 3.0's layout) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed |
| `iquique_cmp` ECO'd (`signoff/iquique_cmp_eco.toml`) | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 31 passed |

- `eco/release_3_1.patch` adds the counter-clear window: after a clear the
  top holds the partition's gate open for 40 core cycles and gives
  `IRQ_STATUS` the lost flag through a core register that reads 0
  meanwhile. The bound (35.4 cycles) is derived in `doc/interface.rst`,
  which keeps release 3.0's behaviour, marked as such. The patched
  testbench's `clear_window` run and `clear_gates` case fail on release
  3.0's RTL and pass on the patch (`make eco-bench-released`).
- `make top-feco` applies the patch to a copy of the sources, synthesizes
  it, and edits release 3.0's final top database: 8 register inputs change
  in function, 4 of them take one OR gate in front of their kept cone, 28
  registers are added, 24 dead cells go, 90 spare cells and 171 port
  diodes are added, and the timing rounds stop at the 0.05 ns setup aim
  (five rounds in sign_06). Start cells keep their places.
- The `[frozen]` table of `signoff/iquique_cmp_eco.toml` starts from
  release 3.0's top database and keeps ports, pins, pin order, outline,
  placement and clock tree. The ECO's targets and sign_06's figures:

| ECO target | goal | sign_06 |
|---|---|---|
| `cells_moved` | 0 | 0 |
| `cells_removed` | 24, the replaced cones' | 24 |
| `cells_added` | 294 to 414 (patch 177, spares 117, rounds up to 120) | 398 |
| `cells_resized` | at most 20 | 5 |
| `nets_rerouted` | at most 1,000 | 890 |
| setup, slow, max RC | 0.05 ns aim | +0.056 ns |
| hold, fast, min RC | met | +0.055 ns |
| final netlist against the patched synthesis | equal | equal (`equiv`) |
| partition inside the top's GDS | equal to release 3.0's | equal (`make eco-partition-gds`) |
| mutants, coverage on the patched RTL | 85% of 30, 70% of 20; 90% | 28 of 30, 20 of 20; lines 99.28%, branches 97.95% |

The hand-off views of release 3.1 come from `make eco-handoff`
(`make handoff-check` 61 of 61 on sign_06's views). The partition keeps no
spare cells in this release. Open at the release: review rows L12 and L13
(`signoff/pending`), two strict-antenna gates at 200.7 on a new register,
and the weaknesses listed under Status.

## Release 3.0

Release 3.0 is the layouts of run sign_05, built from commit `0ddfda9` in
one command. sign_06 rebuilt them from commit `3886d20` with the same
figures, and release 3.1 is built on them. `signoff run signoff/NAME.toml --release` on those layouts:

| level | release verdict | sign-off verdict |
|---|---|---|
| `cmp_partition` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed |
| `iquique_cmp` | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 30 passed |

The hand-off views come from the same layouts through `make handoff`
(`make handoff-check` 41 of 41). The top's setup slack is +0.071 ns at
the slow corner with maximum RC, above the ECO's 0.05 ns aim (sign_04
had +0.010 ns); the ECO still stops at no failing endpoint rather than at
its aim, so a later layout can land thinner. Open at the release: review
row T5 and the mutant survivors (below).

## Release 2.0

Release 2.0 is the layouts of run sign_04, built from commit `6617357`,
judged with `signoff/pending` of commit `a6587ed`. `signoff run
signoff/NAME.toml --release` on those layouts:

| level | release verdict | sign-off verdict |
|---|---|---|
| `cmp_partition` | SIGNOFF PASS, 30 passed (sign_04) | SIGNOFF PASS, 29 passed (sign_04) |
| `iquique_cmp` | SIGNOFF PASS, 31 passed (sign_04r) | SIGNOFF PASS, 30 passed (sign_04r) |

The hand-off views come from the same layouts through `make handoff`
(`make handoff-check` 41 of 41). Open at the release: the strict antenna
reading (an own check, which fails), the thin setup margin at the top
(+0.010 ns) and the mutant survivors. Later commits, from `ac5671a` on,
add the strict antenna check and change both levels' ECOs; release 3.0
is built from them.

## Release 1.0

Release 1.0 is commit `f31173e`, run sign_02. `signoff run
signoff/NAME.toml --release` on the layouts of that run:

| level | release verdict | sign-off verdict |
|---|---|---|
| `cmp_partition` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed |
| `iquique_cmp` | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 30 passed |

The hand-off views come from the same layouts through `make handoff` (list
below). Open at the release: the partition's own `core_clk` skew
(0.382 ns against 0.35 ns, an own check, not a sign-off item), the thin
setup margin at the top (+0.007 ns at sign-off), the hand-off LEF and SDC
limits and the mutant survivors. Later commits change the partition's and
the top's ECO, the hand-off views, the testbench and the documents; no
release has been made from them.

## Targets and measured results

Figures are release 3.1's and come from run sign_06 (commit `3886d20`,
both levels built, the top's ECO made and all put through sign-off in one
clean run) unless the source column says otherwise. The top's figures
are those of the ECO'd top; release 3.0's are in `runs/sign_05.rst`. Figures marked *estimate* rest on an abstract or a typical-only
view. The die is 1,185.815 um square for the partition and 5,442.24 x
1,905.12 um for the top.

| target (specification) | limit | measured | source |
|---|---|---|---|
| partition throughput | at least 80 MS/s | 80.0 MS/s | bench workload |
| lane bins per cycle | 1.0 | 1.000 | bench workload |
| lost samples at full occupancy | 0 | 0 | bench workload |
| rate change to every quantizer | 6 core cycles | worst 5 core edges, in all 12 runs | `make rate-bound` |
| coverage, lines and branches | 90% | partition 100% and 98.65%, top 99.28% and 97.95% | sign-off |
| mutants caught, own bench only | 85% of 30, 70% of 20 | partition 28 and 19, top 28 and 20 | sign-off release |
| SRAMs | 14 | 14 | synthesis |
| cells (planned 17,000 a partition, 12,000 top, 80,000 in all) | ceiling 34,000 / 24,000 | 19,160 a partition, 4,264 top, 80,904 in all (synthesis) | sign-off `size` |
| partition setup and hold | met | +0.593 ns, +0.042 ns | sign-off |
| partition electrical | Liberty and SDC limits | pass, SRAM outputs buffered (worst was 71.81 fF in sign_01) | sign-off |
| top setup, func, slow, max RC | met | +0.056 ns (release 3.0 +0.071 ns, sign_04 +0.010 ns) | sign-off |
| top hold, both modes, fast, min RC | met | +0.055 ns (release 3.0 +0.048 ns) | sign-off |
| top slew, load, fanout | Liberty and SDC limits | pass | sign-off |
| clock-pin slew at typical | at most 150 ps | pass at sign-off; 110.4 ps worst over 33,179 tree pins | `make eco-checks` |
| core_clk insertion and skew | 5.1 ns, 0.7 ns | 4.396 to 4.834 ns, 0.438 ns | `make eco-checks` |
| adc_clk insertion and skew | 5.1 ns, 0.7 ns | 2.032 to 2.171 ns, 0.138 ns | `make eco-checks` |
| link_clk, hclk insertion and skew | 3.0 ns, 0.7 ns | 1.134 ns, 0.293 ns; 1.038 ns, 0.283 ns | `make eco-checks` |
| trunk arrivals at the four partition pins | within 150 ps | 35 ps | `make eco-checks` |
| partition budget, all four placements | 2.2 / 1.8 ns, 0.35 ns skew | core 1.587 to 1.893 ns, skew 0.305 ns (0.382 ns in sign_02); adc 0.795 to 0.871 ns; equal in all four | `make eco-checks` |
| gated core_clk flops | at least 90% | 99.4% (15,679 of 15,779) | `make eco-checks` |
| flat timing, both levels, sign-off's RC | met | setup +0.065 ns, hold +0.040 ns | `make eco-checks` |
| DRC, LVS, antenna | clean | pass at both levels (kit's main and extra rules in the sign-off runs) | sign-off |
| antenna, each metal with only the diffusion already joined | 220 (kit's 200) | 0 gates over 220 at both levels; 2 at 200.7 in the ECO'd top, on a new register (release 3.0: none over 200; sign_04, without the diodes: partition 2 over 220, top 12) | `make antenna-strict` |
| IR drop | 1.0% a level | 0.05% partition, 0.32% top | sign-off |
| power, workload | | 22.4 mW a partition, 98.4 mW the top | sign-off |
| scan flush, every chain | no bit lost | pass, 4 partition and 20 top chains (the 9 spare flops, whose clocks are tied, left out) | own check |

The regional enables' timing at their gates' own clock and the per-region
latency tables are in `doc/clocking.rst` and `doc/integration.rst`, written
from sign_06 by `make eco-doc-tables`. The ECO'd top's connections over
2 mm (148) have +0.260 ns or more at sign-off's maximum RC (`make
top-long-nets`, sign_06).

## Status

The RTL was frozen at commit `bde26a3`. Four changes followed, each from a
failing run of the top-level testbench or a review finding and cited in its
commit: the partition gates stay open for the two edges that carry a new
rate level (`3c73412`), an adc reset clears the lost-count snapshot
(`313ecf5`), the bridge keeps its answer through a core reset (`4ea2066`),
and the framer's gate opens on the first edge of a link reset (`3da5282`,
review row T4). sign_02 includes all four.

Closed in this round (toward release 4.0):
- Release 3.1's counter-clear window is in the mainline RTL and bench
  (review row T8), and the functional-ECO machinery is retired; release 3.1
  is built from `3886d20`.
- The partition port modules (review row L16), with the bench's new checks
  from the specification: the access timing of every AHB access against the
  step table (`access_phases` case), the lane words followed from the
  partition pins to the lane inputs (`make port-stages`, 164,075 words over
  the 12 runs, no fault) under the `lane_sweep` back-pressure sweep, and the
  rate bound's margin (worst 5 core edges against 6, margin 1). All 12 runs
  of `design.json` pass on the new RTL; the review of the change found no
  fault.
- The partition's port budgets with the trunk's clock variation in its
  constraints (row L12, run part_09), its grid on Metal5 and TopMetal1 (row
  D1, run pdn_02), spare cells at both levels and the top's port diodes in
  the base flow (row L17, runs spares_01 and spares_02).
- The cause of release 3.1's 19 and 15 ps earlier `link_clk` and `hclk`
  arrivals: the ECO's port diodes made the incremental route redo both
  clock port nets on Metal3 (row L15, traced on sign_06's databases).
- Release 4.0's partition: signed off and released by run sign_07 from a
  clean clone (SIGNOFF PASS, 29 and 30 items), with the port budgets, the
  Metal5 and TopMetal1 grid and its spare cells.
- The rate monitor's registered compares, proved equal to the
  specification's level rule (`make rate-monitor-proof`, and its bad input
  failing), and probe binds that stop the build on a name the RTL lacks.
- The top's global route on the port modules (review row L18, run top_19):
  rate compares registered one edge ahead, the tie cells beside their
  loads, and the clock balance in under a minute (on the platform's clock
  wire again since `3befd58`, run top_20).
- A scan enable tree at the top (`flow/iquique_cmp/scan_tree.tcl`; run
  top_18), and the hand-off's `scan_en` arcs, partial metal areas and
  generated port and north strip tables (rows H1 to H3).
- Release 3.1 itself (run sign_06), release 3.0 (sign_05) and the rounds
  before, as in the releases table and `runs/`.
- After sign_07, in the sources (review rows T9 to T12): ADC gaps coded in
  the lanes, so no sample is lost at half the rated rate or at random
  occupancy (`occupancy` run); `lane_valid` held at the partition's ports
  in a restart and a core reset (lane hold check in `make port-stages`);
  the clear bit kept through a core reset (`make lost-clear`); the read
  pointer's crossing bounded at 2.5 ns (`make read-pointer-bound`). Each
  test was seen failing on the sources before its mend. The documents
  close ten reader's gaps (timestamp origin, words in flight at a restart,
  a stalled lane, the start of a reset, register 0x020, the lane hold rule,
  a reset cutting a frame, unnamed register bits, ERROR without wait
  states, the framer's filling of a cut frame).

Open:
- Release 4.0 is not signed off at either level. Run sign_07 signed off
  and released the partition of `77d75fd` and stopped in the top's first
  ECO round; `main` has changed both levels since (rows T9 to T12), and no
  signing run has built it. On the development build (part_10, top_21b)
  sign-off's slack, clocks and electrical items pass at the top and slack,
  clocks, routing and placement at the partition. The sign-off and release of both
  levels, the hand-off check, the flat timing and clock checks, the strict
  antenna readings, IR drop, DRC, LVS, TopMetal2 spacing and utilization
  were not run on `main`'s sources.
- `make top-port-budget` (rows L12 and L13): 50 of 64 on top_21b, as
  listed above.
- Sparse traffic, one word every 28 to 39 `adc_clk` cycles, fills the
  uplink with segment ends and raises the rate level to 3 (row T13, seen
  in scratch simulations, no sample lost in 10 ms).
- A restart loses the samples of other lanes whose words' gap bins lay in
  a segment that it discards, beyond the open segments' own samples.
- The testbench's stream monitor does not decode the coded data, so after
  an adc reset that keeps the slot in step with the timestamp (2 of the 3
  in `resets_alone`, and four of the reset sweep's cycles) the new
  timestamps, now coded as gap bins, are not checked there; the model's
  round trips cover the coding itself.
- The partition's strict antenna reading in sign_07 has 2 gates at 203.1,
  over the kit's 200 (under the check's bar of 220).
- The partition's tie cells are not moved beside their loads as the top's
  are: 288 of its SRAM tie cells stand over 50 um away, at most 303 um, in
  release 4.0's placed partition.
- The sign-off shift mode still holds `scan_en`, so no sign-off item
  times it. On release 3.1's layouts the top missed a free `scan_en` by
  23.45 ns (`runs/shift_scan_en.rst`); the new tree is shown only on a
  placed top. `test_mode` has no arc in any view, and the hand-off netlist
  leaves out the diode and fill cells.
- The north strip's Metal5 use against the 70% the floorplan document
  sets is estimated from guides only, on release 3.1's layout.
- Release 3.1's open items stay with it: two strict-antenna gates at
  200.7 on a clear-window register that its ECO hung far from its data,
  and the notes' latency and reference tables, which give release 3.1's
  figures.
- The clear window's testbench cannot see C0 or `status_lost` at the
  ports: it bounds the loss report within two `hclk` periods, so a window
  of 41 to 44 cycles would also pass. The port stages' probes were shown
  failing on the release 3.1 RTL and on bad plusargs, but their data,
  order, occupancy and closed-gate rules were not each shown failing.
- The port stage's `partition_enable` term in its ready is dead logic (the
  stage is not clocked while it is 0), so a mutant that removes it would
  survive; mutants have not been run on release 4.0's RTL outside `make
  ci`.
- Mutant survivors. In `make ci` on `main`'s RTL the same mutants survive,
  numbered anew: partition 20 (21 below) and 28, top 10 (9 below) and 13
  (12 below). Of those left by sign_01 and sign_02, the lost run's
  `clear_gates` case (commit `0fd33b1`, after the release) catches top 22
  and 26 and control mutant 90, and the gating run's `busy_sweep` case
  (commit `1ff5ff2`) catches partition 14. The release runs of sign_04
  give partition 28 of 30 and 19 of 20, top 28 of 30 and 20 of 20, and
  so do those of sign_05. On release 3.1's patched RTL the top reads 28 of
  30 and 20 of 20 (sign_06, as feco_01), with the same survivors 9 and 12; the clear
  window hides gate closure at the specified clocks, so mutants 22, 27 and
  90 are now caught by the `clear_window` run's case with `adc_clk` slowed.
  The written reasons were
  checked against the RTL and the specification of `1ff5ff2`, by reading
  the logic of each mutant through to the level's outputs, and no proof
  tool was run on them. The reason for partition 14 held only in part.
  The one for top 12 held but left out the registers that move behind
  the open gate, and the other four held as written. Top 9 and 12 and
  partition 21, 28 and 109 change no output of their level and stay as
  survivors. The reasons, partition 14's first:
  - partition 14, `status_busy` without the burst-buffer read (now
    caught). Busy rises when the core side sees a lone word in an idle
    partition and drops for the one core cycle right after, while the gate
    stays open on `status_pending`. The reason also said that no AHB access
    can be placed on a given core cycle. That is true of the chip, but the
    testbench's clocks are fixed, so `busy_sweep` steps a `CFG_STATUS` read
    across every core cycle of the word, and against the mutant it reads
    idle at the offset after the first busy one.
  - top 9, the context history without its reset. The core reset itself
    starts every lane's context initialization, which holds the lanes'
    `smp_ready` low, and the dispatcher hands a word over only when both
    lanes are ready, so nothing reads the history during the reset or
    after it. The restart that follows every core reset clears the history
    on the third partition edge after the partition's reset ends and
    starts the initialization again.
  - top 12, the framer gate's window after a reset that never closes. The
    gate then stays open. It closes only when every lane input and the
    framer are empty and every partition gate is closed, and it opens
    again one edge after a partition gate, while that partition has no
    lane word yet. On the extra edges the room check's occupancy follows
    the read pointer, as the first edge after a normal opening also does
    before the framer can write, a restart flush clears lane inputs and a
    framer that are already empty, and `lane_ready` may rise a cycle
    earlier at a partition that has nothing to send. The cost is power
    only.
  - partition 21, lane 1's SRAM write enable set by reset and restart. The
    extra write stores L3's held context and state one edge after the
    reset or restart, and the initialization started by the same event
    rewrites all 512 contexts before any bin is issued. The forwarding
    compare after the extra write finds no bin in L1.
  - partition 28, lane 0's initialization ending at context 510. No bin
    uses context 511 (level 3 has one magnitude bin, whose node is 1). A
    word goes to both lanes only once lane 1 has finished its own 512
    cycles, lane 1 keeps `status_busy` high meanwhile, and lane 0's
    bins-waiting counter counts only a queued sample, of which there is
    none during the initialization.
  - partition 109, `prev_word` loaded when a segment closes. `prev_word`
    has no reset, and a new segment reads it only through a carry past its
    partial word. A segment starts with low 0 and range 0xFFFF, and no bin
    raises low plus range, so the coded value stays below one and no carry
    can pass the segment's first bit. The segment's first completed word
    then replaces `prev_word`.

Not checked: the kit's density rules (`[decks] density` is not set), the
inside of the SRAMs (black boxes for DRC and LVS), and power with glitches.
`make clock-regions` measures latency at the slow and fast corners only.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the IHP SG13G2 platform in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

On a clean clone of commit `a7f1b5e` it passed in 43 minutes, with an
environment of `PATH` and an empty `HOME` alone (release 4.0's RTL with the
registered rate compares: all 12 bench runs at both levels, the rate bound
worst 5 of 6 core edges, the rate monitor's proof and its bad input,
mutants partition 28 of 30 and 19 of 20, top 28 of 30 and 20 of 20, the
partition flow with its spare cells through the placed check). Release
4.0's run commit `77d75fd` passed it too (41 minutes), without the proof.
The later commits change the top's clock balance (`3befd58`, which `make
ci` does not run), the documents and the run records.
It runs the
model's round trip, `signoff run --only lock,design,bench`,
coverage and mutants at both levels (the top's from
`signoff/iquique_cmp_early.toml`, which takes the partition as a black
box), the four-state run and the rate-bound runs with their expected
failures, the partition flow through global placement with its placed
check, the floorplan and scan check (and its expected failure on a bad
settings file), those checks and the spare table writer seen failing on
bad spare flops,
`signoff run --early` at both levels, and the strict
antenna check on its generated layouts (two that must fail, one that must
pass).

The whole build, from the committed files to GDS at both levels, the
hand-off views, both sign-off runs and the project's own checks, and the
release bars on the same layouts:

    make -j4 signoff release SIGNOFF_CORES=4

The partition's sign-off runs beside the top's flow. Each sign-off's exit
status is kept, every own check runs even when one fails, and the target
fails at the end if anything did. Run sign_03 took 4 h 33 min, the
release runs and own checks included, and ended with exit status 2 on the
top's setup. Run sign_04 took 4 h 25 min and ended with exit status 2 on
the stale pending row alone. Run sign_05 took 4 h 27 min and ended with
exit status 0.

Release 3.1, with release 3.0 rebuilt under it, is one command on a clone
of its release commit `3886d20` (the releases table above); `main` no
longer holds its functional-ECO targets:

    make -j4 signoff release eco-signoff eco-release eco-checks ECO_RUN=NAME SIGNOFF_CORES=4

Run sign_06 took 4 h 49 min and ended with exit status 0.

Hand-off views, in `build/handoff/` (generated, not committed): for each
level the GDS, LEF (the top's with its L outline), netlist, the standalone
SDC of the func and shift modes, and at the slow, typical and fast corners
the SPEF of sign-off's RC corner and a Liberty written from it.

| command | what it does |
|---|---|
| `make cases` | regenerate `tests/cases/` from `model/gen_cases.py` |
| `make model-test` | encode and decode round trip of the model |
| `make rate-bound`, `make rate-bound-bad-input` | every bench run with the rate-bound check bound into the RTL, with the worst count and its margin; and the check seen failing at a bound of 4 and on its margin at a bound of 5 |
| `make rate-monitor-proof`, `make rate-monitor-proof-bad-input` | the rate monitor's registered compares proved equal to the specification's level rule by k-induction (SymbiYosys, z3), and the proof seen failing once the read pointer may jump |
| `make port-stages`, `make port-stages-bad-input` | every bench run with probes on the partition pins and the top's lane inputs: each lane word once, in order, unchanged and one port-stage edge late, each configuration answer two partition edges after its request; and the checks seen failing |
| `make partition-views` | partition to GDS, its ECO and its views (LEF, a Liberty a corner, GDS) |
| `make top-eco` | top to GDS on the partition's views, and its ECO |
| `make handoff` | the hand-off views of both levels (`make handoff-views` writes them from the routed databases as they stand) |
| `make handoff-check`, `make handoff-check-bad-input` | every hand-off view there and not empty, the top's LEF outline, the shift Liberty's arcs at every scan port and from `scan_en` to every chain's clock, the antenna and partial metal areas on every LEF pin, each SDC standalone and read on its netlist with nothing unmatched; and the check seen failing |
| `make doc-tables DOC_RUN=NAME` | every generated table of the documents (pins, trunks, floorplan outline, regions, grid, ports and north strip, clock regions and latency, reference arrivals) from one run's layouts and views |
| `make top-port-budget`, `make top-port-budget-bad-input` | each partition port group's top side and partition side against the specification's budgets, flat at sign-off's RC in all four placements; and the check seen failing |
| `make top-bad-notch` | the outline and the floorplan check seen failing on a notch that the partitions do not fit under |
| `make partition-pads-image` | the partition ECO's `core_clk` pads drawn over the die |
| `make clock-regions CLOCK_REGIONS_RUN=NAME`, `make clock-regions-bad-input` | latency of every clock region at the slow corner with maximum RC and the fast corner with minimum RC; and the script seen failing |
| `make checks`, `make checks-bad-input` | flat timing at sign-off's RC, clock tree, partition budgets, clock slew at every tree pin, TopMetal2 spacing, utilization; and each seen failing |
| `make antenna-strict`, `make antenna-strict-bad-input` | each gate's cumulative antenna ratio at both levels with only the diffusion already joined at each metal counted (a copy of the kit's deck written at run time); and the check seen failing on a bare gate and on a gate whose diode joins only on Metal2 |
| `make top-long-nets` | the top's connections over 2 mm with their slack at sign-off's maximum RC |
| `make integration-pins PINS_RUN=NAME` | the outline, macro, pin and strap-end tables of the integration notes |
| `make integration-spare-tables SPARES_RUN=NAME` | the spare cell tables of both levels for the integration notes, from one run's final layouts, which fails on a spare that is not tied, protected and unused, or on a port diode away from its gate |
| `make top-bad-input` | the top's floorplan check seen failing on a settings file with signals on the power layer and on a strip too low for the port modules |
| `make top-strip-picture` | the north strip of the placed top with the port modules' cells highlighted (`TOP_STRIP_ODB`, `TOP_STRIP_PNG` name another database and file) |
| `make spares-bad-input` | the floorplan and scan check and the spare table writer on a spare flop spliced into a chain, and the placed check on a spare flop whose clock no tie cell holds, each seen failing |
| `make scan-flush-partition scan-flush-top scan-flush-bad-input` | scan flush simulation of every chain |
| `make fourstate fourstate-bad-input` | four-state run of the top RTL after reset |
| `make top-power-sources` | the top's supply feed points (`signoff/iquique_cmp.sources.toml`) |
| `make top-image`, `make top-gds-picture`, `make top-diodes-image` | pictures of the routed top, and of its ECO's antenna diodes, for the run records |
| `tb/unit/run_lane.sh`, `tb/unit/run_partition.sh` | unit benches |

`build/` is a scratch folder and is never committed. Every stage runs again
when the content of its inputs changes.
