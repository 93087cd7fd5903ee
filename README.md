# Iquique-CMP

Iquique-CMP is the digital back end of a 32-channel TPC front-end chip. It
takes sample pairs from the ADC array, requantizes them at one of four rate
levels, codes them with adaptive binary range coders and frames the coded
streams onto a 16-bit, 80 MHz uplink. Four copies of the hardened partition
`cmp_partition` (8 channels, 2 coder lanes, 3 two-port SRAMs each) sit under
the top `iquique_cmp`, which holds the rate monitor, framer, two output
buffers, the AHB-Lite register file, a port module above each partition
and the regional core_clk gates. The target is IHP SG13G2 at 117.5 MHz
with OpenROAD-flow-scripts.

![The merged GDS of release 4.1's top, run sign_09, partitions and SRAMs drawn with their content](runs/sign_09_gds.png)

The machine's `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts; the project's own checks (`make signoff-checks`) must
pass on the same layouts as well. Release 4.1 is the current design, and
it is not signed off. Run sign_09 built it at commit `4982e08`: release
4.0's partition and a new ECO of release 4.0's routed top. Both levels
pass sign-off and the release bars (SIGNOFF PASS), and the flat `core_clk`
skew is 0.558 ns (`make checks-clock-tree` passes), but two own checks
fail and stand in `signoff/pending`: the partition port budgets at the
top (58 of 64) and the scan flush's bad input, whose closed clock gate
the flush does not catch. Release 4.0 is not signed off either. Every
earlier release is built from its own commit. The commits on `main` after
`4982e08` change documents, run records, `signoff/pending` and the
release 4.0 files kept in `eco/release_4_0/`.

## Releases

| release | commit | run | command | verdict |
|---|---|---|---|---|
| 1.0 | `f31173e` | sign_02 | `make -j4 signoff release SIGNOFF_CORES=4` | SIGNOFF PASS at both levels |
| 2.0 | `6617357` (judged with `signoff/pending` of `a6587ed`) | sign_04, sign_04r | `make -j4 signoff release SIGNOFF_CORES=4` | SIGNOFF PASS at both levels (sign_04r) |
| 3.0 | `0ddfda9` | sign_05 | `make -j4 signoff release SIGNOFF_CORES=4` | SIGNOFF PASS at both levels |
| 3.1 | `3886d20` | sign_06 | `make -j4 signoff release eco-signoff eco-release eco-checks ECO_RUN=sign_06 SIGNOFF_CORES=4` | SIGNOFF PASS at both levels |
| 4.0 | `3ee5152` (sign-off configuration `bd18a44`) | sign_08 | `make -j4 signoff release SIGNOFF_CORES=4` | SIGNOFF PASS at both levels; not signed off: three own checks fail (`core_clk` skew 0.912 ns over the 0.7 ns target, port budgets 50 of 64, one bad input not caught) |
| 4.1 | `4982e08` | sign_09 | `make -j4 signoff release SIGNOFF_CORES=4` | SIGNOFF PASS at both levels; not signed off: two own checks fail (port budgets 58 of 64, one bad input not caught), listed in `signoff/pending` |

Each command runs on a clone of its commit with the lock folder beside the
clone and only `PATH`, an empty `HOME`, `PDK_ROOT`, `FLOW_HOME` and
`PYTHON_EXE` in the environment, with an empty build folder except as the
records of sign_08 and sign_09 state. The locked limits are the same for
every release. Run sign_07 (commit `77d75fd`) signed off release 4.0's
first partition and stopped in the top's ECO; its sources were changed
after it, and no release was made from it (`runs/sign_07.rst`).

## Release 4.1

Release 4.1 is built by run sign_09 (`runs/sign_09.rst`) with `make -j4
signoff release SIGNOFF_CORES=4` on a clone of `4982e08`. Its build
folder held a copy of sign_08's partition and top folders, and the
content stamps kept every stage of both levels except the top's ECO, the
one stage whose inputs changed.

The one change against release 4.0 is the top's trunk ECO,
`flow/iquique_cmp/eco_trunk.tcl`. A `core_clk` partition pin whose
branch's last net also clocks the port module's gated registers gets a
`sg13g2_buf_8` of its own there, and the ECO pads that buffer rather than
the branch, so that the pads delay the partition alone. The ECO then
brings every group of the top's own `core_clk` registers, on the root and
on each branch's last net, to the partitions' mean register arrival,
passing over antenna diodes on its way from the clock port, and the stage
stops if it finds no group on the root or none on a partition's tap. The
`adc_clk` pins are padded at their branch start as before.

| level | sign-off verdict | release verdict |
|---|---|---|
| `cmp_partition` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `iquique_cmp` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |

The command's own checks (`make signoff-checks`, run with `make -k` so
that each runs) ended with exit status 2 on two targets, and make ended
with status 2 at 10:14:00 UTC after both release runs had passed:

- `make top-port-budget`: 58 of 64 (rows L12 and L13).
- `make scan-flush-bad-input`: the bad input's closed clock gate in chain
  2 is not caught.

Both stand in `signoff/pending` and under Status, below, with their
figures. `make checks-clock-tree` passes 10 of 10: `core_clk` sinks at
4.261 to 4.819 ns, skew 0.558 ns, the partition pins within 73 ps (row
L20, closed). Every other own check passed, each with its bad input
except the scan flush's (`runs/sign_09.rst`).

Release 4.0's trunk ECO is kept in `eco/release_4_0/`, outside the build
and CI. It runs at commit `bd18a44`, where it stands at
`flow/iquique_cmp/eco_trunk.tcl`, as part of `make -j4 signoff release
SIGNOFF_CORES=4`.

## Release 4.0

Release 4.0 is a new layout of both levels, built by run sign_08
(`runs/sign_08.rst`) with `make -j4 signoff release SIGNOFF_CORES=4`. The
run started on a clean clone of `816ca23` and stopped three times on a
fault in the top's flow or its crossings file; each was mended in its own
commit (`1dccc1c`, `3ee5152`, `bd18a44`, below), and the same command ran
on in the same build folder, whose stages are stamped with the content
of their inputs. The layouts are those of `3ee5152`'s sources, signed off
with `bd18a44`'s configuration.

| level | sign-off verdict | release verdict |
|---|---|---|
| `cmp_partition` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `iquique_cmp` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |

Release 4.0 is not signed off. The command's own checks ended with exit
status 2 on three targets, so make ended with status 2 at 07:06:43 UTC
after both release runs had passed:

- `make checks-clock-tree`: 9 of 10; the flat `core_clk` skew is
  0.912 ns against the specification's 0.7 ns (row L20).
- `make top-port-budget`: 50 of 64 (rows L12 and L13).
- `make scan-flush-bad-input`: the bad input's gate fault in chain 2 was
  not caught; the real flush passes all 4 partition and 20 top chains.

What release 4.0 holds against release 3.1, with the review row of each:

- The counter-clear window in the mainline RTL and bench (T8), placed by
  the base flow and clocked by the tree (L19).
- A port module for each partition, `g_port[p].u_port`
  (`rtl/cmp_partition_port.sv`, L16), in a placement region in the north
  strip above its partition: the top's first register of every
  `core_clk` path to and from the partition. A partition register access
  takes two more core edges (13 wait states at most), a lane word and
  the status flags one more; `doc/interface.rst` gives each latency.
- The rate monitor's threshold compares registered one edge ahead (L18),
  proved equal to the specification's level rule by `make
  rate-monitor-proof`.
- The partition built against the specification's port budgets (L12),
  with its grid on Metal5 and TopMetal1 (D1).
- Spare cells at both levels, about 1% of the cells, and a diode at each
  read input port of the top, made by the base flow (L17); a scan-enable
  tree at the top.
- ADC gaps coded in the lanes (T9). While gap mode is on (from a position
  event until 256 contiguous words), each word's step is coded as gap
  bins split between the word's two samples, with a 10-bit extension for
  long steps, in place of a position event for each sample. The bench's
  `occupancy` run prints
  `lost_samples` 0 for a word every second cycle and for random 25%, 50%
  and 75% occupancy (sign_08: 0 in each).
- `lane_valid` held low at the partition's ports in the restart cycle and
  while `core_rst_n` is low (T10), by a mask with `restart`,
  `core_rst_n` and their registered copies; the lane hold check runs in
  every bench run (`make port-stages`).
- The lost-count clear bit kept through a core reset and loaded only with
  a new request (T11), so a clear lands whole or is cancelled whole
  (`make lost-clear`).
- The read pointer's crossing into `core_clk` bounded at 2.5 ns in both
  modes (T12), below 12.5 - 8.51 = 3.99 ns less 0.7 ns of skew in each
  domain, 2.589 ns (`make read-pointer-bound`; timed by sign-off's slack
  item).
- The top's flow: a clock-trunk root buffer keeps 4 free sites from every
  fixed cell (`1dccc1c`), Metal3's global-route adjustment is 0.4
  (`3ee5152`), and the timing ECO runs to a 0.05 ns setup aim in at most
  five rounds.

Release 3.1's functional-ECO files are kept in `eco/release_3_1/`,
outside the build and CI, with the commits at which they run.

## Release 3.1

Release 3.1 is release 3.0's routed top with a functional ECO (review row
T5), spare cells and a diode at each read input port, over the unchanged
partition, and the hand-off corrections (rows H1 to H3, D1, L14). Its
layouts are those of run sign_06, built from commit `3886d20` in one
command:

    make -j4 signoff release eco-signoff eco-release eco-checks ECO_RUN=sign_06 SIGNOFF_CORES=4

The `eco-*` and `top-feco` targets named in this section are those of
commit `3886d20`; their files are kept in `eco/release_3_1/`, outside the
build and CI.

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

Figures are release 4.1's and come from run sign_09 (layouts of
`4982e08`) unless the source column says otherwise; release 4.0's are in
`runs/sign_08.rst`. The die is
1,184.34 um square for the partition and 5,442.24 x 1,905.12 um for the
top.

| target (specification) | limit | measured | source |
|---|---|---|---|
| partition throughput | at least 80 MS/s | 80.0 MS/s | bench workload |
| lane bins per cycle | 1.0 | 1.000 | bench workload |
| lost samples, full occupancy, a word every second cycle, random 25%, 50%, 75% | 0 | 0 in each | bench (`occupancy` run) |
| rate change to every quantizer | 6 core cycles | worst 5 core edges over the 12 runs (margin 1) | `make rate-bound` |
| coverage, lines and branches | 90% | partition 100% and 98.75%, top 99.34% and 98.13% | sign-off |
| mutants caught, own bench only | 85% of 30, 70% of 20 | partition 28 and 20, top 28 and 20 | sign-off release |
| SRAMs | 14 | 14 | synthesis |
| cells (planned 17,000 a partition, 12,000 top, 80,000 in all) | ceiling 34,000 / 24,000 | 19,265 a partition, 6,500 top, 83,560 in all (synthesis; logic cells 17,855, 6,045, 77,465) | sign-off `size` |
| partition setup and hold | met | +0.626 ns, +0.067 ns | sign-off |
| partition electrical | Liberty and SDC limits | pass | sign-off |
| top setup, func, slow, max RC | met | +0.088 ns | sign-off |
| top hold, both modes, fast, min RC | met | +0.033 ns | sign-off |
| top slew, load, fanout | Liberty and SDC limits | pass | sign-off |
| clock-pin slew at typical | at most 150 ps | 111.2 ps worst over 33,649 tree pins (slow 165.7 of 231, fast 81.4 of 98) | `make checks` |
| core_clk insertion and skew | 5.1 ns, 0.7 ns | 4.261 to 4.819 ns over 16,049 sinks, skew 0.558 ns | `make checks` |
| adc_clk insertion and skew | 5.1 ns, 0.7 ns | 1.827 to 2.015 ns, 0.188 ns | `make checks` |
| link_clk, hclk insertion and skew | 3.0 ns, 0.7 ns | 0.938 to 1.550 ns, 0.613 ns; 0.748 to 1.242 ns, 0.494 ns | `make checks` |
| trunk arrivals at the four partition pins | within 150 ps | 73 ps (2.978 to 3.051 ns) | `make checks` |
| partition budget, all four placements | 2.2 / 1.8 ns, 0.35 ns skew | core 1.387 to 1.681 ns, skew 0.290 ns; adc 0.785 to 0.896 ns, skew 0.111 ns; within 4.3 ps across the four | `make checks` |
| gated core_clk flops | at least 90% | 98.2% (15,732 of 16,027) | `make checks` |
| flat timing, both levels, sign-off's RC | met | setup +0.100 ns (func), hold +0.028 ns (both modes) | `make checks` |
| partition port budgets at the top | 3.3 ns a `core_clk` port; 11.2 ns and -0.1 ns for `adc_bus` | **58 of 64 checks, missed**: `adc_bus` passes; six `core_clk` groups take 3.340 to 4.428 ns of top side; every hold margin met and every flat slack positive (rows L12, L13; `signoff/pending`) | `make top-port-budget` |
| DRC, LVS, antenna | clean | pass at both levels (kit's main and extra rules in the sign-off runs) | sign-off |
| antenna, each metal with only the diffusion already joined | 220 (kit's 200) | no gate over 200 at either level | `make antenna-strict` |
| IR drop | 1.0% a level | 0.054% partition, 0.417% top | sign-off |
| power, workload | | 21.95 mW a partition, 102.70 mW the top | sign-off |
| scan flush, every chain | no bit lost | pass, 4 partition and 20 top chains; **its bad input's closed gate is not caught** (`signoff/pending`) | `make scan-flush-partition scan-flush-top scan-flush-bad-input` |

The regional enables' timing at their gates' own clock and the per-region
latency tables are in `doc/clocking.rst` and `doc/integration.rst`, written
from sign_09 by `make doc-tables`. The top's connections over 2 mm (222)
have +0.134 ns or more at sign-off's maximum RC (`make top-long-nets`,
sign_09; worst at `_07317_/A`, 2,890 um).

## Status

The RTL was frozen at commit `bde26a3`. The changes after it came from
failing runs of the top-level testbench, review findings and layout
results; the rows of `doc/design_review.rst` give each change and its
check.

Closed, in release 4.1 (sign_09): review row L20, the flat `core_clk`
skew (0.558 ns, `make checks-clock-tree` passes). Closed in release 4.0
(sign_08): review rows T8 to T12, L12's partition side, L16 to L19 and D1,
as listed under Release 4.0, each with the testbench run or check that
the row names. Both levels of release 4.1 pass sign-off and the release
bars (sign_09, on stages whose inputs are those of `4982e08`), and
`.ci/run` passed on a clean clone of `4982e08`. Release 4.1 is not signed off while
the first two items below stand.

Open:
- `make top-port-budget` (rows L12 and L13, `signoff/pending`): 58 of 64
  checks on sign_09. `adc_bus` passes; the top side of six `core_clk`
  groups is over 3.3 ns (`cfg_rdata` 4.428, `status_lost` 4.116,
  `cfg_rvalid` 4.019, `status_busy` 3.683, `cfg_valid` 3.617, `lane_data`
  3.340 ns), with every hold margin past the partition's minimum met and
  every flat setup slack positive (worst of the six +2.094 ns). On the
  worst path, `u_partition3/cfg_rdata[5]` to
  `g_port[3].u_port.answer_data[5]`, the NAND at the pin feeds an
  inverter placed 2.1 mm to the west, above `u_partition1`, and the data
  runs there and back through ten buffers (3.6 ns). Not mended.
- `make scan-flush-bad-input` fails (`signoff/pending`): of its two
  injected faults in a copy of the partition, the flush finds the tied
  scan input in chain 1, but not the clock gate `_30503_` of chain 2 whose
  test enable is tied low (it clocks
  `g_lane[1].u_lane.u_coder.range_held[3]`); chain 2 shifts every bit, so
  the gate passed the clock on every shift edge. Its functional enable,
  from NAND `_28737_`, was not traced, and the check is not seen failing
  on a closed gate. The real flush passes every chain at both levels.
- Sparse traffic, one word every 28 to 39 `adc_clk` cycles, makes every
  lane end its segment after each sample; the end and level packets fill
  the uplink and raise the rate level to 3, without losing a sample (row
  T13, seen in scratch simulations of 2 and 10 ms, not in the testbench).
- A restart loses the samples of other lanes whose words' gap bins lay in
  a segment that it discards, beyond the open segments' own samples (as
  the specification states).
- The testbench's stream monitor does not decode the coded data, so after
  an adc reset that keeps the slot in step with the timestamp (2 of the 3
  in `resets_alone`, and four of the reset sweep's cycles) the new
  timestamps, coded as gap bins, are not checked there; the model's round
  trips test the coding itself.
- `make integration-spare-tables` stops on sign_09's top: the port diode
  `port_diode_142` stands more than 20 um from every gate on `adc_rst_n`.
  A scratch reading of the same rule over all 171 port diodes of that
  layout found three over 20 um (`port_diode_142` 110.6 um,
  `port_diode_146` on `hresetn` 22.3 um, `port_diode_148` on `link_rst_n`
  169.9 um), each net's nearest gate being a hold buffer;
  `doc/integration_spares_top.inc` still gives run spares_02's spares.
- The partition's tie cells are not moved beside their loads as the top's
  are: on an earlier build of release 4.0's partition, 288 of its SRAM tie
  cells stood over 50 um away, at most 303 um; the partition of sign_08
  and sign_09 was not measured.
- The sign-off shift mode holds `scan_en`, so no sign-off item times it.
  On release 3.1's layouts the top missed a free `scan_en` by 23.45 ns
  (`runs/shift_scan_en.rst`); the scan-enable tree is measured only on a
  placed top. `test_mode` has no arc in any view, and the hand-off netlist
  leaves out the diode and fill cells.
- The north strip's Metal5 use against the 70% that the floorplan
  document sets is estimated from guides only, on release 3.1's layout.
- The clear window's testbench cannot see C0 or `status_lost` at the
  ports: it bounds the loss report within two `hclk` periods, so a window
  of 41 to 44 cycles would also pass. The port stages' probes were shown
  failing on release 3.1's RTL and on bad plusargs, but their data, order,
  occupancy and closed-gate rules were not each shown failing.
- The port stage's `partition_enable` term in its ready is dead logic (the
  stage is not clocked while it is 0), so a mutant that removes it would
  survive.
- The partition's `equiv` item rests 6 of its 12,367 compare points on
  20,000 random cycles rather than a proof (sign_09), all in the lane
  packer's event queue and drain.
- Mutant survivors. sign_09's sign-off runs leave partition 21 and 29 and
  top 10 and 13 of the 30 (the control sets are caught whole): the same
  mutants as in release 3.1 and before, numbered anew (partition 21 and
  28, top 9 and 12 below). Of those left by sign_01 and sign_02, the lost
  run's `clear_gates` case (commit `0fd33b1`) catches top 22 and 26 and
  control mutant 90, and the gating run's `busy_sweep` case (commit
  `1ff5ff2`) catches partition 14. On release 3.1's patched RTL the clear
  window hid gate closure at the specified clocks, so mutants 22, 27 and
  90 are caught by the `clear_window` run's case with `adc_clk` slowed.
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
- Release 3.1's open items stay with it: two strict-antenna gates at
  200.7 on a clear-window register that its ECO hung far from its data.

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

On a clean clone of commit `4982e08` it passed in 36 minutes, with an
environment of `PATH` and an empty `HOME` alone; the later commits change
documents, run records, `signoff/pending` and files outside the build.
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
exit status 0. Run sign_09, whose build folder held release 4.0's stages
so that only the top's ECO ran, took 1 h 30 min and ended with exit
status 2 on two own checks.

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
| `make lost-clear`, `make lost-clear-bad-input` | every bench run with the clear-bit check bound into the RTL: the clear bit unchanged while the adc side's request is high, a core reset included, and a clear that meets a core reset taking effect whole or not at all; and the check seen failing on a stretched window and on a wrong expectation |
| `make read-pointer-bound`, `make read-pointer-bound-bad-input` | the read pointer's crossing bound in both modes' constraints against the link and core periods less 0.7 ns of skew in each domain; and the check seen failing at 8.0 ns |
| `make gap-bins-bad-input` | the bench's exact gap-bin counts seen failing when the bench expects gap mode to end after 255 contiguous words instead of 256 |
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
