# Flat timing, clock, TopMetal2 and top floorplan checks

.PHONY: checks checks-bad-input checks-flat-timing checks-flat-timing-bad checks-clock-tree checks-clock-tree-bad \
  checks-partition-clocks checks-partition-clocks-bad checks-tm2-spacing checks-tm2-spacing-bad checks-tm2-cases \
  checks-top-utilization checks-top-utilization-bad checks-placed-top checks-clock-slew checks-clock-slew-bad \
  clock-regions clock-regions-bad-input clocking-tables trunk-table floorplan-tables antenna-strict antenna-strict-bad-input

CHECKS_OUT ?= build/checks
CHECKS_JOBS ?= 3
CHECKS_THREADS ?= 3

# Routed databases of both levels
CHECKS_TOP_RESULTS ?= build/iquique_cmp/results/ihp-sg13g2/iquique_cmp/eco
CHECKS_PARTITION_RESULTS ?= build/cmp_partition/results/ihp-sg13g2/cmp_partition/eco
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_RESULTS)/6_final.v
CHECKS_TOP_SPEF ?= $(CHECKS_TOP_RESULTS)/6_final.spef
CHECKS_TOP_GDS ?= $(CHECKS_TOP_RESULTS)/6_final.gds
CHECKS_TOP_ODB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_PARTITION_NETLIST ?= $(CHECKS_PARTITION_RESULTS)/6_final.v
CHECKS_PARTITION_SPEF ?= $(CHECKS_PARTITION_RESULTS)/6_final.spef

# Liberty of the two corners, cells and SRAMs
CHECKS_CELL_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECKS_SRAM_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHECKS_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
CHECKS_SLOW_LIBS ?= $(CHECKS_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(CHECKS_SRAMS),$(CHECKS_SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)
CHECKS_FAST_LIBS ?= $(CHECKS_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(CHECKS_SRAMS),$(CHECKS_SRAM_LIBS)/$(sram)_fast_1p32V_m55C.lib)
CHECKS_TYP_LIBS ?= $(CHECKS_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(CHECKS_SRAMS),$(CHECKS_SRAM_LIBS)/$(sram)_typ_1p20V_25C.lib)

# Constraints by mode
CHECKS_TOP_FUNC_SDC ?= constraints/iquique_cmp/func.sdc
CHECKS_TOP_SHIFT_SDC ?= constraints/iquique_cmp/shift.sdc
CHECKS_PARTITION_FUNC_SDC ?= constraints/cmp_partition/func.sdc
CHECKS_PARTITION_SHIFT_SDC ?= constraints/cmp_partition/shift.sdc

# Test inputs of the bad-input targets
CHECKS_TIGHT_SDC ?= tests/cases/flat_timing_tight.sdc
CHECKS_LATE_BRANCH_SDC ?= tests/cases/flat_clocks_late_branch.sdc
CHECKS_TM2_CASES ?= $(CHECKS_OUT)/tm2_cases
CHECKS_TM2_BAD_GDS ?= $(CHECKS_TM2_CASES)/tm2_spacing_bad.gds
CHECKS_TM2_NEAR_GDS ?= $(CHECKS_TM2_CASES)/tm2_spacing_near.gds

# KLayout's Python and the kit's layer table
CHECKS_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CHECKS_KIT_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

checks: checks-flat-timing checks-clock-tree checks-partition-clocks checks-clock-slew checks-tm2-spacing \
  checks-top-utilization

checks-bad-input: checks-flat-timing-bad checks-clock-tree-bad checks-partition-clocks-bad checks-clock-slew-bad \
  checks-tm2-spacing-bad checks-top-utilization-bad

# Flat setup and hold in both modes, setup at slow, hold at slow and fast
CHECKS_FLAT_DESIGN = --partition-netlist $(CHECKS_PARTITION_NETLIST) --partition-spef $(CHECKS_PARTITION_SPEF) \
  --top-netlist $(CHECKS_TOP_NETLIST) --top-spef $(CHECKS_TOP_SPEF)
CHECKS_FLAT_TIMING = $(PYTHON) flow/checks/flat_timing.py $(CHECKS_FLAT_DESIGN) \
  --slow-libs $(CHECKS_SLOW_LIBS) --fast-libs $(CHECKS_FAST_LIBS) --jobs $(CHECKS_JOBS) --threads 1

checks-flat-timing:
	$(CHECKS_FLAT_TIMING) --out $(CHECKS_OUT)/flat_timing \
	  --mode func $(CHECKS_TOP_FUNC_SDC) $(CHECKS_PARTITION_FUNC_SDC) \
	  --mode shift $(CHECKS_TOP_SHIFT_SDC) $(CHECKS_PARTITION_SHIFT_SDC)

checks-flat-timing-bad:
	$(CHECKS_FLAT_TIMING) --out $(CHECKS_OUT)/flat_timing_bad \
	  --mode func $(CHECKS_TIGHT_SDC) $(CHECKS_PARTITION_FUNC_SDC) \
	  --expect-fail "setup func slow hclk"

# Slew at every clock tree pin of both levels, flat, at each corner and
# mode, and the same check seen failing with a bar that no tree meets
CHECKS_CLOCK_SLEW = $(PYTHON) flow/checks/clock_slew.py $(CHECKS_FLAT_DESIGN) \
  --slow-libs $(CHECKS_SLOW_LIBS) --typ-libs $(CHECKS_TYP_LIBS) --fast-libs $(CHECKS_FAST_LIBS) \
  --jobs $(CHECKS_JOBS) --threads 1

checks-clock-slew:
	$(CHECKS_CLOCK_SLEW) --out $(CHECKS_OUT)/clock_slew \
	  --mode func $(CHECKS_TOP_FUNC_SDC) $(CHECKS_PARTITION_FUNC_SDC) \
	  --mode shift $(CHECKS_TOP_SHIFT_SDC) $(CHECKS_PARTITION_SHIFT_SDC)

checks-clock-slew-bad:
	$(CHECKS_CLOCK_SLEW) --out $(CHECKS_OUT)/clock_slew_bad --typical-bar 0.01 \
	  --mode func $(CHECKS_TOP_FUNC_SDC) $(CHECKS_PARTITION_FUNC_SDC) \
	  --expect-fail "slew func typ" "slew func slow" "slew func fast"

# Clock arrivals at every sink, functional mode at the slow corner
CHECKS_CLOCK_INPUTS = $(CHECKS_PARTITION_NETLIST) $(CHECKS_PARTITION_SPEF) $(CHECKS_TOP_NETLIST) $(CHECKS_TOP_SPEF) \
  $(CHECKS_SLOW_LIBS) $(CHECKS_PARTITION_FUNC_SDC) flow/checks/flat_clocks.py flow/checks/flat_clocks.tcl \
  flow/checks/flat_load.tcl flow/checks/check_run.py
CHECKS_CLOCK_DUMP = $(PYTHON) flow/checks/flat_clocks.py dump $(CHECKS_FLAT_DESIGN) --libs $(CHECKS_SLOW_LIBS) \
  --partition-sdc $(CHECKS_PARTITION_FUNC_SDC) --threads $(CHECKS_THREADS)
CHECKS_SINKS = $(CHECKS_OUT)/clocks/sinks_func_slow.txt
CHECKS_BAD_SINKS = $(CHECKS_OUT)/clocks/sinks_late_branch.txt

$(CHECKS_SINKS): $(CHECKS_CLOCK_INPUTS) $(CHECKS_TOP_FUNC_SDC)
	$(CHECKS_CLOCK_DUMP) --top-sdc $(CHECKS_TOP_FUNC_SDC) --sinks $@

$(CHECKS_BAD_SINKS): $(CHECKS_CLOCK_INPUTS) $(CHECKS_LATE_BRANCH_SDC) $(CHECKS_TOP_FUNC_SDC)
	$(CHECKS_CLOCK_DUMP) --top-sdc $(CHECKS_LATE_BRANCH_SDC) --sinks $@

checks-clock-tree: $(CHECKS_SINKS)
	$(PYTHON) flow/checks/flat_clocks.py tree --sinks $<

checks-clock-tree-bad: $(CHECKS_BAD_SINKS)
	$(PYTHON) flow/checks/flat_clocks.py tree --sinks $< --expect-fail "insertion link_clk"

checks-partition-clocks: $(CHECKS_SINKS)
	$(PYTHON) flow/checks/flat_clocks.py partition --sinks $<

checks-partition-clocks-bad: $(CHECKS_BAD_SINKS)
	$(PYTHON) flow/checks/flat_clocks.py partition --sinks $< --expect-fail "budget u_partition2 adc_clk"

# TopMetal2 spacing along wide lines, and its two generated layouts
CHECKS_TM2 = $(CHECKS_KLAYOUT_PYTHON) flow/checks/tm2_spacing.py --layers $(CHECKS_KIT_LAYERS)

checks-tm2-spacing:
	$(CHECKS_TM2) --gds $(CHECKS_TOP_GDS)

checks-tm2-spacing-bad: checks-tm2-cases
	$(CHECKS_TM2) --gds $(CHECKS_TM2_BAD_GDS) --expect-fail "TopMetal2 wide spacing"
	$(CHECKS_TM2) --gds $(CHECKS_TM2_NEAR_GDS)

checks-tm2-cases:
	mkdir -p $(CHECKS_TM2_CASES)
	$(CHECKS_KLAYOUT_PYTHON) flow/checks/tm2_case.py --out $(CHECKS_TM2_CASES)

# Antenna ratios with each layer's own connectivity, on both levels' GDS
# (the top's holds the partitions), and on generated layouts: one with a
# bare gate, one with a gate whose diode joins only on Metal2 (which the
# kit's own deck passes), both of which must fail, and one with neither
ANTENNA_STRICT = $(PYTHON) flow/checks/antenna_strict.py --threads $(CHECKS_THREADS)
ANTENNA_OUT = $(CHECKS_OUT)/antenna
CHECKS_PARTITION_GDS ?= build/cmp_partition/views/cmp_partition.gds

antenna-strict:
	$(ANTENNA_STRICT) --gds $(CHECKS_PARTITION_GDS) --top cmp_partition --out $(ANTENNA_OUT)/cmp_partition; \
	  partition=$$?; \
	  $(ANTENNA_STRICT) --gds $(CHECKS_TOP_GDS) --top iquique_cmp --out $(ANTENNA_OUT)/iquique_cmp; \
	  top=$$?; test $$partition = 0 && test $$top = 0

antenna-strict-bad-input:
	mkdir -p $(ANTENNA_OUT)/cases
	$(CHECKS_KLAYOUT_PYTHON) flow/checks/antenna_case.py --out $(ANTENNA_OUT)/cases
	$(ANTENNA_STRICT) --gds $(ANTENNA_OUT)/cases/antenna_bad.gds --top antenna_bad --out $(ANTENNA_OUT)/bad \
	  --expect-fail "cumulative metal ratio"
	$(ANTENNA_STRICT) --gds $(ANTENNA_OUT)/cases/antenna_above.gds --top antenna_above --out $(ANTENNA_OUT)/above \
	  --expect-fail "cumulative metal ratio"
	$(ANTENNA_STRICT) --gds $(ANTENNA_OUT)/cases/antenna_good.gds --top antenna_good --out $(ANTENNA_OUT)/good

# Utilization, channels and strips of the top, and a copy with a narrow
# channel and a full south strip
checks-top-utilization:
	$(PYTHON) flow/checks/top_utilization.py --odb $(CHECKS_TOP_ODB)

checks-top-utilization-bad:
	$(PYTHON) flow/checks/top_utilization_case.py --odb $(CHECKS_TOP_ODB) --out $(CHECKS_OUT)/top_utilization_bad.odb
	$(PYTHON) flow/checks/top_utilization.py --odb $(CHECKS_OUT)/top_utilization_bad.odb \
	  --expect-fail "channel u_partition0 to u_partition1" "utilization south strip"

# Netlist and estimated parasitics of a placed top, to run the flat checks
# before the top is routed:
#   make checks CHECKS_TOP_NETLIST=build/checks/placed/iquique_cmp.v CHECKS_TOP_SPEF=build/checks/placed/iquique_cmp.spef
CHECKS_PLACED_ODB ?= $(CHECKS_TOP_RESULTS)/3_place.odb
CHECKS_PARTITION_SLOW_LIB ?= build/cmp_partition/views/cmp_partition_slow.lib

checks-placed-top:
	mkdir -p $(CHECKS_OUT)/placed
	CHECKS_PLACED_ODB=$(CHECKS_PLACED_ODB) CHECKS_PLACED_LIBS="$(CHECKS_SLOW_LIBS) $(CHECKS_PARTITION_SLOW_LIB)" \
	  CHECKS_PLACED_OUT=$(CHECKS_OUT)/placed \
	  openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/placed_top.tcl

# Clock latency by region, flat, at sign-off's slow corner with maximum RC
# and its fast corner with minimum RC (the flow's extraction with its
# capacitance scaled by 1.12 and 0.88). Name the layout's run for the table:
#   make clock-regions CLOCK_REGIONS_RUN=top_11
CLOCK_REGIONS_OUT ?= $(CHECKS_OUT)/clock_regions
CLOCK_REGIONS_RUN ?= unnamed
CLOCK_REGIONS_SPEF = $(CLOCK_REGIONS_OUT)/spef
CLOCK_REGIONS_SCRIPTS = flow/checks/clock_regions.tcl flow/checks/flat_clocks.tcl flow/checks/flat_load.tcl
RC_CORNER = flow/common/rc_corner.py

$(CLOCK_REGIONS_SPEF)/iquique_cmp_max_rc.spef: $(CHECKS_TOP_SPEF) $(RC_CORNER)
	$(PYTHON) $(RC_CORNER) $< slow $@

$(CLOCK_REGIONS_SPEF)/iquique_cmp_min_rc.spef: $(CHECKS_TOP_SPEF) $(RC_CORNER)
	$(PYTHON) $(RC_CORNER) $< fast $@

$(CLOCK_REGIONS_SPEF)/cmp_partition_max_rc.spef: $(CHECKS_PARTITION_SPEF) $(RC_CORNER)
	$(PYTHON) $(RC_CORNER) $< slow $@

$(CLOCK_REGIONS_SPEF)/cmp_partition_min_rc.spef: $(CHECKS_PARTITION_SPEF) $(RC_CORNER)
	$(PYTHON) $(RC_CORNER) $< fast $@

# One session: corner name, its Liberty, top netlist, top SPEF, partition
# SPEF, table. Only the tagged lines are shown, the whole output is logged.
clock_regions = set -o pipefail; mkdir -p $(CLOCK_REGIONS_OUT); \
  FLAT_TAG=clock_regions FLAT_SESSION="func $(1)" FLAT_LIBS="$(2)" \
  FLAT_PARTITION_NETLIST=$(CHECKS_PARTITION_NETLIST) FLAT_TOP_NETLIST=$(3) FLAT_TOP_SPEF=$(4) FLAT_PARTITION_SPEF=$(5) \
  FLAT_SDC=$(CHECKS_TOP_FUNC_SDC) FLAT_PARTITION_SDC=$(CHECKS_PARTITION_FUNC_SDC) FLAT_SINKS=$(6:.txt=_sinks.txt) \
  REGIONS_TABLE=$(6) REGIONS_CORNER="$(1)" REGIONS_RUN=$(CLOCK_REGIONS_RUN) \
  sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/clock_regions.tcl
CLOCK_REGIONS_SLOW = $(CLOCK_REGIONS_OUT)/regions_slow.txt
CLOCK_REGIONS_FAST = $(CLOCK_REGIONS_OUT)/regions_fast.txt

$(CLOCK_REGIONS_SLOW): $(CLOCK_REGIONS_SPEF)/iquique_cmp_max_rc.spef $(CLOCK_REGIONS_SPEF)/cmp_partition_max_rc.spef \
  $(CHECKS_TOP_NETLIST) $(CHECKS_PARTITION_NETLIST) $(CHECKS_TOP_FUNC_SDC) $(CHECKS_PARTITION_FUNC_SDC) $(CLOCK_REGIONS_SCRIPTS)
	$(call clock_regions,slow corner with maximum RC,$(CHECKS_SLOW_LIBS),$(CHECKS_TOP_NETLIST),$(word 1,$^),$(word 2,$^),$@) \
	  | tee $(@:.txt=.log) | grep --line-buffered -E '^(clock_regions:|Error)'

$(CLOCK_REGIONS_FAST): $(CLOCK_REGIONS_SPEF)/iquique_cmp_min_rc.spef $(CLOCK_REGIONS_SPEF)/cmp_partition_min_rc.spef \
  $(CHECKS_TOP_NETLIST) $(CHECKS_PARTITION_NETLIST) $(CHECKS_TOP_FUNC_SDC) $(CHECKS_PARTITION_FUNC_SDC) $(CLOCK_REGIONS_SCRIPTS)
	$(call clock_regions,fast corner with minimum RC,$(CHECKS_FAST_LIBS),$(CHECKS_TOP_NETLIST),$(word 1,$^),$(word 2,$^),$@) \
	  | tee $(@:.txt=.log) | grep --line-buffered -E '^(clock_regions:|Error)'

clock-regions: $(CLOCK_REGIONS_SLOW) $(CLOCK_REGIONS_FAST) flow/checks/clock_regions_merge.tcl
	REGIONS_SLOW=$(CLOCK_REGIONS_SLOW) REGIONS_FAST=$(CLOCK_REGIONS_FAST) REGIONS_TABLE=$(CLOCK_REGIONS_OUT)/regions.txt \
	  sta -no_init -no_splash -exit flow/checks/clock_regions_merge.tcl
	@cat $(CLOCK_REGIONS_OUT)/regions.txt

# The same measurement on two bad inputs, each of which must stop it: a top
# netlist whose partitions have no core_clk pin connected, and a top SPEF
# that is missing
CLOCK_REGIONS_BAD = $(CLOCK_REGIONS_OUT)/bad_input

clock-regions-bad-input: $(CLOCK_REGIONS_SPEF)/iquique_cmp_max_rc.spef $(CLOCK_REGIONS_SPEF)/cmp_partition_max_rc.spef
	mkdir -p $(CLOCK_REGIONS_BAD)
	sed 's/\.core_clk([^)]*)/.core_clk()/' $(CHECKS_TOP_NETLIST) > $(CLOCK_REGIONS_BAD)/iquique_cmp_no_clock_pins.v
	test "$$(grep -c '\.core_clk()' $(CLOCK_REGIONS_BAD)/iquique_cmp_no_clock_pins.v)" -eq 4
	flow/checks/expect_fail.sh $(CLOCK_REGIONS_BAD)/no_clock_pins.log "has 0 clocks, the report needs exactly one" -- \
	  bash -c '$(call clock_regions,slow corner with maximum RC,$(CHECKS_SLOW_LIBS),$(CLOCK_REGIONS_BAD)/iquique_cmp_no_clock_pins.v,$(word 1,$^),$(word 2,$^),$(CLOCK_REGIONS_BAD)/no_clock_pins.txt)'
	flow/checks/expect_fail.sh $(CLOCK_REGIONS_BAD)/missing_spef.log "$(CLOCK_REGIONS_BAD)/missing.spef" -- \
	  bash -c '$(call clock_regions,slow corner with maximum RC,$(CHECKS_SLOW_LIBS),$(CHECKS_TOP_NETLIST),$(CLOCK_REGIONS_BAD)/missing.spef,$(word 2,$^),$(CLOCK_REGIONS_BAD)/missing_spef.txt)'

# Tables of the clocking plan and the integration notes from the measured
# regions (doc/clocking_regions.inc and doc/integration_latency.inc,
# committed). Measure the run's layout first under its own name, so that
# the tables carry it:
#   make clocking-tables CLOCK_REGIONS_RUN=sign_05
clocking-tables: $(CLOCK_REGIONS_SLOW) $(CLOCK_REGIONS_FAST) flow/checks/clock_regions_doc.tcl
	test "$(CLOCK_REGIONS_RUN)" != unnamed
	REGIONS_SLOW=$(CLOCK_REGIONS_SLOW) REGIONS_FAST=$(CLOCK_REGIONS_FAST) REGIONS_RUN=$(CLOCK_REGIONS_RUN) \
	  REGIONS_TARGET=clocking-tables REGIONS_CLOCKING_DOC=doc/clocking_regions.inc \
	  REGIONS_INTEGRATION_DOC=doc/integration_latency.inc sta -no_init -no_splash -exit flow/checks/clock_regions_doc.tcl

# Length, buffers and pad cells of each trunk branch of the routed top
# (doc/floorplan_trunks.inc, committed):
#   make trunk-table TRUNK_RUN=sign_05
TRUNK_RUN ?= unnamed
trunk-table:
	test "$(TRUNK_RUN)" != unnamed
	TRUNK_ODB=$(CHECKS_TOP_ODB) TRUNK_OUT=doc/floorplan_trunks.inc TRUNK_RUN=$(TRUNK_RUN) TRUNK_TARGET=trunk-table \
	  openroad -no_init -no_splash -exit flow/checks/trunk_table.tcl

# Outline, regions, column macros, power grid, ports and north strip of the
# routed top (doc/floorplan_outline.inc, doc/floorplan_regions.inc,
# doc/floorplan_column.inc, doc/floorplan_grid.inc, doc/floorplan_ports.inc
# and doc/floorplan_strip.inc, committed). The strip's global route is read
# from the top flow's route guides.
#   make floorplan-tables FLOORPLAN_RUN=sign_06
FLOORPLAN_RUN ?= unnamed
FLOORPLAN_GUIDES ?= build/iquique_cmp/results/ihp-sg13g2/iquique_cmp/base/route.guide
floorplan-tables:
	test "$(FLOORPLAN_RUN)" != unnamed
	FLOORPLAN_ODB=$(CHECKS_TOP_ODB) FLOORPLAN_GUIDES=$(FLOORPLAN_GUIDES) FLOORPLAN_FASTROUTE=flow/iquique_cmp/fastroute.tcl \
	  FLOORPLAN_DOC=doc FLOORPLAN_RUN=$(FLOORPLAN_RUN) FLOORPLAN_TARGET=floorplan-tables \
	  openroad -no_init -no_splash -threads 1 -exit flow/checks/floorplan_tables.tcl

# Read-pointer crossing bound of both modes against the core and link
# periods and the skew limit, and the same check seen failing on a copy
# with the common 8 ns crossing bound
.PHONY: read-pointer-bound read-pointer-bound-bad-input
READ_POINTER_SDC = constraints/iquique_cmp/func.sdc constraints/iquique_cmp/shift.sdc
READ_POINTER_BAD = $(CHECKS_OUT)/read_pointer_bound_bad

read-pointer-bound:
	$(PYTHON) flow/checks/read_pointer_bound.py --func constraints/iquique_cmp/func.sdc $(READ_POINTER_SDC)

read-pointer-bound-bad-input:
	mkdir -p $(READ_POINTER_BAD)
	sed 's/^set read_pointer_bound .*/set read_pointer_bound 8.0/' constraints/iquique_cmp/func.sdc > $(READ_POINTER_BAD)/func.sdc
	sh flow/checks/expect_fail.sh $(READ_POINTER_BAD)/check.log "is not below 2.589 ns" -- \
	  $(PYTHON) flow/checks/read_pointer_bound.py --func constraints/iquique_cmp/func.sdc $(READ_POINTER_BAD)/func.sdc
