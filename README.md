# Iquique-CMP

Iquique-CMP is the digital back end of a 32-channel TPC front-end chip. It
takes sample pairs from the ADC array, requantizes them at one of four rate
levels, codes them with adaptive binary range coders and frames the coded
streams onto a 16-bit, 80 MHz uplink. Four copies of the hardened partition
`cmp_partition` (8 channels, 2 coder lanes, 3 two-port SRAMs each) sit under
the top `iquique_cmp`, which holds the rate monitor, framer, two output
buffers, the AHB-Lite register file and the regional core_clk gates. The
target is IHP SG13G2 at 117.5 MHz with OpenROAD-flow-scripts.

![The merged top GDS of run top_14, partitions and SRAMs drawn with their content](runs/top_14_gds.png)

The design is **not signed off**. Sign-off is the machine's `signoff`
command, and only its SIGNOFF PASS counts. The partition passed its whole
sign-off on layout part_06, from RTL before this round's three fixes (the
bridge's answer through a core reset, the partition gates held open for a
rate change, the lost-count snapshot cleared by an adc reset). Both levels
were rebuilt on the fixed RTL in run top_14, where the top meets setup,
hold and load at sign-off and 4 clock pins still exceed the clock slew
limit; the rest of sign-off has not been run on that layout. `make
signoff`, which rebuilds both levels from a commit and signs them off, has
not been run as one command yet.

## Targets and measured results

Function figures come from the landing check on a clean checkout of commit
`55b25b8` (bench, coverage, mutants, `make rate-bound`; 36 minutes). Layout figures come from the
runs in the last column: part_06 (the partition at commit `f2da0d4`),
top_12 (the top at commit `b051c67`) and top_14 (both levels at commit
`55b25b8`, on this round's RTL), each with its record in `runs/`.
Figures marked *estimate* rest on an abstract or a typical-only view. The
die is 1,185.845 um square for the partition and 5,442.24 x 1,905.12 um
for the top.

| target (specification) | limit | measured | source |
|---|---|---|---|
| partition throughput | at least 80 MS/s | 80.0 MS/s | bench workload |
| lane bins per cycle | 1.0 | 1.000 | bench workload |
| lost samples at full occupancy | 0 | 0 | bench workload |
| rate change to every quantizer | 6 core cycles | worst 5 (read crossing), 3 (write), 1 (fill), in all 12 runs | `make rate-bound` |
| coverage, lines and branches | 90% | partition 100% and 98.65%, top 99.27% and 97.71% | commit `55b25b8` |
| mutants caught, own bench only | 85% of 30, 70% of 20 | partition 27 and 19, top 26 and 19 | commit `55b25b8` |
| SRAMs | 14 | 14 | synthesis |
| cells (planned 17,000 a partition, 12,000 top, 80,000 in all) | ceiling 34,000 / 24,000 | 19,124 a partition, 4,120 top, 80,616 in all (synthesis) | part_06, top_11 |
| partition sign-off | SIGNOFF PASS | PASS, setup +0.730 ns, hold +0.061 ns, 22.1 mW | part_06 |
| top setup, func, slow, max RC | met | +0.073 ns | top_14, sign-off `--only slack` |
| top hold, both modes, fast, min RC | met | +0.042 ns | top_14, sign-off `--only slack` |
| top slew, load, fanout | Liberty and SDC limits | pass | top_14, sign-off `--only electrical` |
| clock-pin slew at typical | at most 150 ps | 558.0 ps on 4 of 899 top pins (open) | top_14 |
| core_clk insertion and skew | 5.1 ns, 0.7 ns | 3.622 to 4.296 ns, 0.675 ns | top_11, `make clock-regions` |
| adc_clk insertion and skew | 5.1 ns, 0.7 ns | 1.713 to 1.989 ns, 0.276 ns | top_11, `make clock-regions` |
| link_clk, hclk insertion and skew | 3.0 ns, 0.7 ns | 1.088 ns, 0.248 ns; 1.048 ns, 0.118 ns | top_11, `make clock-regions` |
| trunk arrivals at the four partition pins | within 150 ps | 37 ps | top_11, `make clock-regions` |
| partition budget, all four placements | 2.2 / 1.8 ns, 0.35 ns skew | core 1.370 to 1.613 ns, adc 0.767 to 0.876 ns, equal in all four | top_11, `make clock-regions` |
| regional enables at their gates' own clock | met | +3.684 ns (slow), +6.337 ns (fast) | top_11, `make clock-regions` |
| gated core_clk flops | at least 90% | 99.5% (15,679 of 15,750) | top_11, `make clock-regions` |
| flat timing, both levels, sign-off's RC | met | setup +0.028 ns, hold +0.033 ns | top_12, `make checks-flat-timing` |
| DRC, LVS, antenna, IR drop | clean, 1.0% a level | pass (kit's main and extra rules) | part_06, top_11 |
| power, workload | | 22.1 mW a partition, 94.7 mW the top | part_06, top_11 |
| scan flush, every chain | no bit lost | pass, 20 chains | top_11, own check |

top_11's clock figures predate top_12's clock changes (the framer's tree,
the reset stages' branches); top_12 was not measured with `make
clock-regions`.

## Status

The RTL was frozen at commit `bde26a3`. Four changes followed, each from a
failing run of the top-level testbench and cited in its commit: the
partition gates stay open for the two edges that carry a new rate level
(`3c73412`), an adc reset clears the lost-count snapshot (`313ecf5`), the
bridge keeps its answer through a core reset (`4ea2066`), and the framer's
gate opens on the first edge of a link reset (review row T4). The layout
runs and the landing-check figures above predate the last of these. On
its commit (`3da5282`), sign-off's bench check passed all 12 runs at both levels, and
`make rate-bound`, its bad input, `make fourstate` and the model test
passed. The top's coverage is unchanged at 99.27% of lines and 97.71% of
branches. The partition's coverage, mutants, the netlist runs and the
layout were not run again on it.

Closed in this round:
- Setup on the long top returns at sign-off's RC: the ECO's timing rounds
  extract the routed layout, scale it to sign-off's maximum and minimum RC
  and repair each corner and mode in a session of its own
  (`flow/common/eco_rounds.py`); repeaters every 441 um on the strip's long
  wires; top_12 meets setup (+0.029 ns) and hold (+0.033 ns) at sign-off.
- The framer's regional gate drives its tree's root buffer beside it, which
  stands FIRM so that the tree builder leaves it there (top_12 passes the
  load check).
- The flat checks and the partition's timing views at sign-off's RC: on
  top_11's layout the flat check read -0.253 ns where sign-off read
  -0.260 ns.
- The rate bound end to end, by a check run in every run of the top-level
  bench (`make rate-bound`, seen failing with a bound of 4).
- The lost count behind a closed gate (interface and review row T2).
- The reset sweeps of the specification's verification section, all in the
  top-level bench's runs, and the mutant figures of the own bench alone.
- A link reset with the framer's gate closed and the write pointer at 768
  or more no longer sets level 3 and its interrupt for one cycle (review
  row T4). The levels run's `link_gate` case covers it, and it failed on
  the RTL before the fix.

Open:
- Clock-pin slew at typical (`signoff/pending`): 558.0 ps on 4 pins in
  top_14 (350.0 ps on 13 in top_12, 418.5 ps on 18 in top_11). The four are
  ungated sinks in the north strip near partitions 2 and 3 whose leaves also
  drive a buffer, which the leaf split does not yet take.
- `make signoff` from a clean checkout, which gives both levels' layouts of
  this RTL and the signing figures.
- The hand-off LEF obstructs the whole bounding box on every layer, the
  notch included, so the chip must take the outline from the integration
  notes. The hand-off SDCs source the sign-off command's `sdc.tcl` for
  `at_mean_arrival`, so they read only where it is installed.
- The clock points now aim at the latest point (4.707 ns at the tree step
  of top_14), 0.4 ns under the 5.1 ns insertion limit before routing;
  top_14 was not measured with `make clock-regions`.
- Mutant survivors, judged by reasoning or by scratch runs of their change:
  top 9 and 12 show at no port; partition 14, 21, 28 and 109 (see the bench
  commit `11949ea`).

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

It runs the model's round trip, `signoff run --only lock,design,bench`,
coverage and mutants at both levels (the top's from
`signoff/iquique_cmp_early.toml`, which takes the partition as a black
box), the four-state run and the rate-bound runs with their expected
failures, the partition flow through global placement with its placed
check, the floorplan and scan check (and its expected failure on a bad
settings file), and `signoff run --early` at both levels.

The whole build, from the committed files to GDS at both levels, the
hand-off views, both sign-off runs and the project's own checks:

    make -j2 signoff

The partition's sign-off runs beside the top's flow. Each sign-off's exit
status is kept, every own check runs even when one fails, and the target
fails at the end if anything did. By the stage times of the runs so far it
takes about three and a half hours.

Hand-off views, in `build/handoff/` (generated, not committed): for each
level the GDS, LEF, netlist, the SDC of the func and shift modes, and at the
slow, typical and fast corners the SPEF of sign-off's RC corner and a
Liberty written from it.

| command | what it does |
|---|---|
| `make cases` | regenerate `tests/cases/` from `model/gen_cases.py` |
| `make model-test` | encode and decode round trip of the model |
| `make rate-bound`, `make rate-bound-bad-input` | every bench run with the rate-bound check bound into the RTL; and the check seen failing at a bound of 4 |
| `make partition-views` | partition to GDS, its ECO and its views (LEF, a Liberty a corner, GDS) |
| `make top-eco` | top to GDS on the partition's views, and its ECO |
| `make handoff` | the hand-off views of both levels |
| `make handoff-check`, `make handoff-check-bad-input` | every hand-off view there and not empty, each SDC read on its netlist with nothing unmatched; and the check seen failing |
| `make clock-regions CLOCK_REGIONS_RUN=NAME`, `make clock-regions-bad-input` | latency of every clock region at the slow corner with maximum RC and the fast corner with minimum RC; and the script seen failing |
| `make checks`, `make checks-bad-input` | flat timing at sign-off's RC, clock tree, partition budgets, clock slew at every tree pin, TopMetal2 spacing, utilization; and each seen failing |
| `make top-long-nets` | the top's connections over 2 mm with their slack at sign-off's maximum RC |
| `make integration-pins PINS_RUN=NAME` | the outline, macro, pin and strap-end tables of the integration notes |
| `make scan-flush-partition scan-flush-top scan-flush-bad-input` | scan flush simulation of every chain |
| `make fourstate fourstate-bad-input` | four-state run of the top RTL after reset |
| `make top-power-sources` | the top's supply feed points (`signoff/iquique_cmp.sources.toml`) |
| `make top-image`, `make top-gds-picture` | pictures of the routed top for the run records |
| `tb/unit/run_lane.sh`, `tb/unit/run_partition.sh` | unit benches |

`build/` is a scratch folder and is never committed. Every stage runs again
when the content of its inputs changes.
