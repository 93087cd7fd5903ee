# Iquique-CMP build

SHELL := /bin/bash
PYTHON ?= python3
NUM_CORES ?= 6

.PHONY: all cases model-test bench mutants ci help early-partition early-top floorplan-check-partition

include flow/cmp_partition/flow.mk
include flow/iquique_cmp/flow.mk
-include mk/*.mk

all: cases model-test bench

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-test   encode and decode round trip of the reference model"
	@echo "make bench        signoff lock, design and bench checks at both levels"
	@echo "make mutants      signoff mutant runs at both levels"
	@echo "make ci           everything the landing check runs"

# Reference model and vectors
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

# Function checks. The top's bench, mutants and early run read a
# configuration that takes the partition as a black box, so that they need
# no partition views.
TOP_CHECK_CONFIG = signoff/iquique_cmp_early.toml

bench:
	signoff run signoff/cmp_partition.toml --only lock,design,bench --out build/signoff/bench_partition
	signoff run $(TOP_CHECK_CONFIG) --only lock,design,bench --out build/signoff/bench_top

mutants:
	signoff run signoff/cmp_partition.toml --only mutants --out build/signoff/mutants_partition
	signoff run $(TOP_CHECK_CONFIG) --only mutants --out build/signoff/mutants_top

# Early sign-off on the partition placed by the CI flow
PARTITION_GP_ODB = build/cmp_partition/results/ihp-sg13g2/cmp_partition/base/3_3_place_gp.odb

early-partition: partition-ci
	signoff run signoff/cmp_partition.toml --early $(PARTITION_GP_ODB) --out build/signoff/early_partition

# Early sign-off on the top's synthesized netlist, the partition as a black box
TOP_EARLY_NETLIST = build/ci/iquique_cmp_early.v
PARTITION_DESIGN_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/cmp_partition.json'))['files']))")

$(TOP_EARLY_NETLIST): $(TOP_RTL_FILES) $(PARTITION_DESIGN_FILES) flow/iquique_cmp/early_synth.tcl
	mkdir -p $(dir $@)
	EARLY_PARTITION_FILES="$(PARTITION_DESIGN_FILES)" EARLY_TOP_FILES="$(TOP_RTL_FILES)" EARLY_NETLIST=$@ \
	  yosys -q -l build/ci/early_synth.log -c flow/iquique_cmp/early_synth.tcl

early-top: $(TOP_EARLY_NETLIST)
	signoff run $(TOP_CHECK_CONFIG) --early $(TOP_EARLY_NETLIST) --out build/signoff/early_top

# Floorplan and scan targets of the partition placed by the CI flow, and the
# check seen failing on a settings file with the wrong utilization
PARTITION_BASE = build/cmp_partition/results/ihp-sg13g2/cmp_partition/base
PARTITION_FLOORPLAN_CHECK = $(PYTHON) flow/check_floorplan.py --level cmp_partition --odb $(PARTITION_GP_ODB) \
  --floorplan-odb $(PARTITION_BASE)/2_1_floorplan.odb --netlist-odb $(PARTITION_BASE)/1_synth.odb

floorplan-check-partition: partition-ci
	$(PARTITION_FLOORPLAN_CHECK) --config flow/cmp_partition/config.mk
	$(PARTITION_FLOORPLAN_CHECK) --config tests/cases/floorplan_wrong_utilization.mk --expect-fail "utilization setting"

# Landing check
ci: model-test bench coverage mutants fourstate fourstate-bad-input rate-bound rate-bound-bad-input \
  port-stages port-stages-bad-input lost-clear lost-clear-bad-input gap-bins-bad-input \
  rate-monitor-proof rate-monitor-proof-bad-input read-pointer-bound read-pointer-bound-bad-input partition-ci \
  floorplan-check-partition spares-bad-input early-partition early-top antenna-strict-bad-input

# Hand-off views of both levels: GDS, LEF with the antenna areas of its
# pins, netlist, the SDC of both modes, and at each corner the SPEF of its
# RC corner (the flow's extraction, with its capacitance scaled as sign-off
# does: maximum RC at slow, nominal at typical, minimum RC at fast) and a
# Liberty of each mode written from that SPEF
HANDOFF = build/handoff
HANDOFF_PARTITION = $(HANDOFF)/cmp_partition
HANDOFF_TOP = $(HANDOFF)/iquique_cmp
TOP_ECO_RESULTS = build/iquique_cmp/results/ihp-sg13g2/iquique_cmp/eco
PARTITION_ECO_RESULTS = build/cmp_partition/results/ihp-sg13g2/cmp_partition/eco
HANDOFF_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
HANDOFF_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P
HANDOFF_CELL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_RC = $(PYTHON) flow/common/rc_corner.py
HANDOFF_THREADS ?= 4

# Constraints of the hand-off views by level and mode. The shift views
# leave scan_en free, so that its change between shift and capture is
# timed, and the partition's gets the input delay that its shift SDC
# leaves out.
HANDOFF_SDC_cmp_partition_func = constraints/cmp_partition/func.sdc
HANDOFF_SDC_cmp_partition_shift = constraints/cmp_partition/shift.sdc constraints/cmp_partition/shift_handoff.sdc
HANDOFF_SDC_iquique_cmp_func = constraints/iquique_cmp/func.sdc
HANDOFF_SDC_iquique_cmp_shift = constraints/iquique_cmp/shift.sdc
HANDOFF_FREE_func =
HANDOFF_FREE_shift = scan_en

# One corner's views in a session of its own: level, corner, cell corner,
# SRAM corner, Liberty of the blocks inside, mode (func when empty)
handoff_views = VIEWS_ODB=$(if $(filter iquique_cmp,$(1)),$(TOP_ECO_RESULTS),$(PARTITION_ECO_RESULTS))/6_final.odb \
  VIEWS_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef VIEWS_SDC="$(HANDOFF_SDC_$(1)_$(or $(6),func))" \
  VIEWS_FREE="$(HANDOFF_FREE_$(or $(6),func))" VIEWS_CORNER=$(2) VIEWS_MODE=$(6) VIEWS_OUT=$(HANDOFF)/$(1) \
  VIEWS_LIBS="$(HANDOFF_CELLS)_$(3).lib $(HANDOFF_SRAM)_512x32_c2_bm_bist_$(4).lib $(HANDOFF_SRAM)_512x16_c2_bm_bist_$(4).lib $(5)" \
  env -u FLOW_SCAN_FREE openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/common/views_abstract.tcl

# One mode's SDC with the helper's reference pins written out, chosen at the
# slow corner: level, mode, Liberty of the blocks inside
handoff_sdc = STANDALONE_ODB=$(if $(filter iquique_cmp,$(1)),$(TOP_ECO_RESULTS),$(PARTITION_ECO_RESULTS))/6_final.odb \
  STANDALONE_SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef STANDALONE_SDC="$(HANDOFF_SDC_$(1)_$(2))" \
  STANDALONE_FREE="$(HANDOFF_FREE_$(2))" \
  STANDALONE_OUT=$(HANDOFF)/$(1)/$(1)_$(2).sdc \
  STANDALONE_LIBS="$(HANDOFF_CELLS)_slow_1p08V_125C.lib $(HANDOFF_SRAM)_512x32_c2_bm_bist_slow_1p08V_125C.lib $(HANDOFF_SRAM)_512x16_c2_bm_bist_slow_1p08V_125C.lib $(3)" \
  env -u FLOW_SCAN_FREE openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/common/sdc_standalone.tcl

# Antenna areas on a level's LEF pins: level, LEFs of the blocks inside
handoff_antenna = ANTENNA_ODB=$(if $(filter iquique_cmp,$(1)),$(TOP_ECO_RESULTS),$(PARTITION_ECO_RESULTS))/6_final.odb \
  ANTENNA_LEF=$(HANDOFF)/$(1)/$(1).lef ANTENNA_CELL_LEFS="$(HANDOFF_CELL_LEFS) $(2)" ANTENNA_TECH_LEF=$(HANDOFF_TECH_LEF) \
  openroad -no_init -no_splash -exit flow/common/lef_antenna.tcl

# The views from the routed databases as they stand, without building them:
#   make handoff-views TOP_ECO_RESULTS=... PARTITION_ECO_RESULTS=... HANDOFF=...
.PHONY: handoff handoff-views handoff-check handoff-check-bad-input signoff
handoff: partition-views top-eco
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	mkdir -p $(HANDOFF_PARTITION) $(HANDOFF_TOP)
	cp $(PARTITION_ECO_RESULTS)/6_final.gds $(HANDOFF_PARTITION)/cmp_partition.gds
	cp $(PARTITION_ECO_RESULTS)/6_final.v $(HANDOFF_PARTITION)/cmp_partition.v
	$(HANDOFF_RC) $(PARTITION_ECO_RESULTS)/6_final.spef slow $(HANDOFF_PARTITION)/cmp_partition_slow.spef
	cp $(PARTITION_ECO_RESULTS)/6_final.spef $(HANDOFF_PARTITION)/cmp_partition_typ.spef
	$(HANDOFF_RC) $(PARTITION_ECO_RESULTS)/6_final.spef fast $(HANDOFF_PARTITION)/cmp_partition_fast.spef
	$(call handoff_views,cmp_partition,slow,slow_1p08V_125C,slow_1p08V_125C)
	$(call handoff_views,cmp_partition,typ,typ_1p20V_25C,typ_1p20V_25C)
	$(call handoff_views,cmp_partition,fast,fast_1p32V_m40C,fast_1p32V_m55C)
	$(call handoff_views,cmp_partition,slow,slow_1p08V_125C,slow_1p08V_125C,,shift)
	$(call handoff_views,cmp_partition,typ,typ_1p20V_25C,typ_1p20V_25C,,shift)
	$(call handoff_views,cmp_partition,fast,fast_1p32V_m40C,fast_1p32V_m55C,,shift)
	$(call handoff_antenna,cmp_partition)
	$(call handoff_sdc,cmp_partition,func)
	$(call handoff_sdc,cmp_partition,shift)
	cp $(TOP_ECO_RESULTS)/6_final.gds $(HANDOFF_TOP)/iquique_cmp.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(HANDOFF_TOP)/iquique_cmp.v
	$(HANDOFF_RC) $(TOP_ECO_RESULTS)/6_final.spef slow $(HANDOFF_TOP)/iquique_cmp_slow.spef
	cp $(TOP_ECO_RESULTS)/6_final.spef $(HANDOFF_TOP)/iquique_cmp_typ.spef
	$(HANDOFF_RC) $(TOP_ECO_RESULTS)/6_final.spef fast $(HANDOFF_TOP)/iquique_cmp_fast.spef
	$(call handoff_views,iquique_cmp,slow,slow_1p08V_125C,slow_1p08V_125C,$(HANDOFF_PARTITION)/cmp_partition_slow.lib)
	$(call handoff_views,iquique_cmp,typ,typ_1p20V_25C,typ_1p20V_25C,$(HANDOFF_PARTITION)/cmp_partition_typ.lib)
	$(call handoff_views,iquique_cmp,fast,fast_1p32V_m40C,fast_1p32V_m55C,$(HANDOFF_PARTITION)/cmp_partition_fast.lib)
	$(call handoff_views,iquique_cmp,slow,slow_1p08V_125C,slow_1p08V_125C,$(HANDOFF_PARTITION)/cmp_partition_shift_slow.lib,shift)
	$(call handoff_views,iquique_cmp,typ,typ_1p20V_25C,typ_1p20V_25C,$(HANDOFF_PARTITION)/cmp_partition_shift_typ.lib,shift)
	$(call handoff_views,iquique_cmp,fast,fast_1p32V_m40C,fast_1p32V_m55C,$(HANDOFF_PARTITION)/cmp_partition_shift_fast.lib,shift)
	OUTLINE_ODB=$(TOP_ECO_RESULTS)/6_final.odb OUTLINE_LEF=$(HANDOFF_TOP)/iquique_cmp.lef \
	  openroad -no_init -no_splash -exit flow/common/lef_outline.tcl
	$(call handoff_antenna,iquique_cmp,$(HANDOFF_PARTITION)/cmp_partition.lef)
	$(call handoff_sdc,iquique_cmp,func,$(HANDOFF_PARTITION)/cmp_partition_slow.lib)
	$(call handoff_sdc,iquique_cmp,shift,$(HANDOFF_PARTITION)/cmp_partition_slow.lib)

# Every view of both levels there and not empty, Liberty names and SPEF
# corners as above, the shift Liberty's arcs at every scan port and from
# scan_en to every chain's clock, the antenna areas at every LEF pin with
# the partial metal areas of its port layer, and each SDC read on its
# netlist with no unmatched object. It reads what is in the folder and
# builds nothing.
HANDOFF_CHECK_LOGS = $(CHECKS_OUT)/handoff
HANDOFF_CHECK_LIBS = $(HANDOFF_CELLS)_slow_1p08V_125C.lib $(HANDOFF_SRAM)_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(HANDOFF_SRAM)_512x16_c2_bm_bist_slow_1p08V_125C.lib
handoff_check = HANDOFF_DIR=$(1) HANDOFF_LOGS=$(2) HANDOFF_LIBS="$(HANDOFF_CHECK_LIBS)" HANDOFF_EXPECT_FAIL="$(3)" \
  sta -no_init -no_splash -exit flow/checks/handoff_check.tcl

handoff-check:
	$(call handoff_check,$(HANDOFF),$(HANDOFF_CHECK_LOGS)/good)

# The same check on a copy of the hand-off folder without the top's fast
# SPEF and fast shift Liberty, with a func SDC that names a port the top
# does not have, a shift SDC that sources the helper, a top LEF without its
# outline and antenna areas, a slow shift Liberty that is the top's func
# one renamed, whose scan inputs have no arc, a partition typical shift
# Liberty whose scan_en has lost its arcs, and a partition LEF whose
# scan_en pin has lost its partial metal areas
HANDOFF_BAD = $(CHECKS_OUT)/handoff_bad
handoff-check-bad-input:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/cmp_partition $(HANDOFF_BAD)/iquique_cmp
	for level in cmp_partition iquique_cmp; do \
	  for view in $(abspath $(HANDOFF))/$$level/*; do ln -s $$view $(HANDOFF_BAD)/$$level/; done; \
	done
	rm $(HANDOFF_BAD)/iquique_cmp/iquique_cmp_fast.spef $(HANDOFF_BAD)/iquique_cmp/iquique_cmp_func.sdc \
	  $(HANDOFF_BAD)/iquique_cmp/iquique_cmp_shift.sdc $(HANDOFF_BAD)/iquique_cmp/iquique_cmp.lef \
	  $(HANDOFF_BAD)/iquique_cmp/iquique_cmp_shift_fast.lib $(HANDOFF_BAD)/iquique_cmp/iquique_cmp_shift_slow.lib
	sed 's/get_ports {HSEL /get_ports {HSEL_N /' $(HANDOFF_TOP)/iquique_cmp_func.sdc > $(HANDOFF_BAD)/iquique_cmp/iquique_cmp_func.sdc
	grep -q 'HSEL_N' $(HANDOFF_BAD)/iquique_cmp/iquique_cmp_func.sdc
	cp constraints/iquique_cmp/shift.sdc $(HANDOFF_BAD)/iquique_cmp/iquique_cmp_shift.sdc
	sed '/LAYER OVERLAP/,/^  END$$/{/LAYER OVERLAP/d;/RECT/d}; /^ *ANTENNA/d' $(HANDOFF_TOP)/iquique_cmp.lef \
	  > $(HANDOFF_BAD)/iquique_cmp/iquique_cmp.lef
	! grep -q -e OVERLAP -e ANTENNA $(HANDOFF_BAD)/iquique_cmp/iquique_cmp.lef
	sed 's/^library (iquique_cmp_slow)/library (iquique_cmp_shift_slow)/' $(HANDOFF_TOP)/iquique_cmp_slow.lib \
	  > $(HANDOFF_BAD)/iquique_cmp/iquique_cmp_shift_slow.lib
	grep -q '^library (iquique_cmp_shift_slow)' $(HANDOFF_BAD)/iquique_cmp/iquique_cmp_shift_slow.lib
	rm $(HANDOFF_BAD)/cmp_partition/cmp_partition_shift_typ.lib $(HANDOFF_BAD)/cmp_partition/cmp_partition.lef
	sed '/^    pin("scan_en") {$$/,/^    }$$/{/^      timing() {$$/,/^      }$$/d}' $(HANDOFF_PARTITION)/cmp_partition_shift_typ.lib \
	  > $(HANDOFF_BAD)/cmp_partition/cmp_partition_shift_typ.lib
	! sed -n '/^    pin("scan_en") {$$/,/^    }$$/p' $(HANDOFF_BAD)/cmp_partition/cmp_partition_shift_typ.lib | grep -q related_pin
	sed '/^  PIN scan_en$$/,/^  END scan_en$$/{/ANTENNAPARTIALMETAL/d}' $(HANDOFF_PARTITION)/cmp_partition.lef \
	  > $(HANDOFF_BAD)/cmp_partition/cmp_partition.lef
	! sed -n '/^  PIN scan_en$$/,/^  END scan_en$$/p' $(HANDOFF_BAD)/cmp_partition/cmp_partition.lef | grep -q ANTENNAPARTIALMETAL
	$(call handoff_check,$(HANDOFF_BAD),$(HANDOFF_CHECK_LOGS)/bad,view iquique_cmp_fast.spef;view iquique_cmp_shift_fast.lib;sdc iquique_cmp_func.sdc;outline iquique_cmp.lef;antenna iquique_cmp.lef;metal iquique_cmp.lef;standalone iquique_cmp_shift.sdc;arcs iquique_cmp_shift_slow.lib;arcs cmp_partition_shift_typ.lib;metal cmp_partition.lef)

# Reference arrivals of the top's hand-off SDCs and the worst slack above
# each port group's budget, at each corner and mode, from the hand-off views
# in the folder (doc/integration_references.inc, committed):
#   make integration-references REFERENCE_RUN=sign_05
REFERENCE_RUN ?= unnamed
REFERENCE_OUT = $(CHECKS_OUT)/references
reference_arrivals = set -o pipefail; \
  REFERENCE_LIBS="$(HANDOFF_CELLS)_$(3).lib $(HANDOFF_SRAM)_512x32_c2_bm_bist_$(4).lib $(HANDOFF_SRAM)_512x16_c2_bm_bist_$(4).lib \
    $(HANDOFF_PARTITION)/cmp_partition_$(if $(filter shift,$(1)),shift_)$(2).lib" \
  REFERENCE_NETLIST=$(HANDOFF_TOP)/iquique_cmp.v REFERENCE_TOP=iquique_cmp REFERENCE_SPEF=$(HANDOFF_TOP)/iquique_cmp_$(2).spef \
  REFERENCE_SDC=$(HANDOFF_TOP)/iquique_cmp_$(1).sdc REFERENCE_CORNER=$(2) REFERENCE_MODE=$(1) \
  REFERENCE_OUT=$(REFERENCE_OUT)/$(1)_$(2).txt sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
  flow/checks/reference_arrivals.tcl 2>&1 | tee $(REFERENCE_OUT)/$(1)_$(2).log | grep --line-buffered -E '^(reference_arrivals:|Error)'

.PHONY: integration-references doc-tables
integration-references:
	test "$(REFERENCE_RUN)" != unnamed
	rm -rf $(REFERENCE_OUT)
	mkdir -p $(REFERENCE_OUT)
	$(call reference_arrivals,func,slow,slow_1p08V_125C,slow_1p08V_125C)
	$(call reference_arrivals,func,typ,typ_1p20V_25C,typ_1p20V_25C)
	$(call reference_arrivals,func,fast,fast_1p32V_m40C,fast_1p32V_m55C)
	$(call reference_arrivals,shift,slow,slow_1p08V_125C,slow_1p08V_125C)
	$(call reference_arrivals,shift,typ,typ_1p20V_25C,typ_1p20V_25C)
	$(call reference_arrivals,shift,fast,fast_1p32V_m40C,fast_1p32V_m55C)
	REFERENCE_TABLES=$(REFERENCE_OUT) REFERENCE_RUN=$(REFERENCE_RUN) REFERENCE_TARGET=integration-references \
	  REFERENCE_DOC=doc/integration_references.inc sta -no_init -no_splash -exit flow/checks/reference_doc.tcl

# Every generated table of the documents, from one run's layouts and
# hand-off views:
#   make doc-tables DOC_RUN=sign_05
doc-tables:
	test -n "$(DOC_RUN)"
	$(MAKE) --no-print-directory integration-pins PINS_RUN=$(DOC_RUN)
	$(MAKE) --no-print-directory trunk-table TRUNK_RUN=$(DOC_RUN)
	$(MAKE) --no-print-directory floorplan-tables FLOORPLAN_RUN=$(DOC_RUN)
	$(MAKE) --no-print-directory clocking-tables CLOCK_REGIONS_RUN=$(DOC_RUN)
	$(MAKE) --no-print-directory integration-references REFERENCE_RUN=$(DOC_RUN)
	$(MAKE) --no-print-directory integration-spare-tables SPARES_RUN=$(DOC_RUN)

# Every level from the committed files to GDS, the hand-off views, the
# sign-off runs and the project's own checks. Run it as make -j2 signoff:
# the partition's sign-off then runs beside the top's flow, and the top's
# sign-off reads the partition's report. Each sign-off's exit status is kept
# and judged at the end, so that a miss in one still lets the other and
# every own check run.
SIGNOFF_CORES ?= 6
SIGNOFF_STATUS = build/signoff/status
.PHONY: signoff-partition signoff-top signoff-checks
signoff-partition: partition-views
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/cmp_partition.toml --record -j $(SIGNOFF_CORES); echo $$? > $(SIGNOFF_STATUS)/cmp_partition

signoff-top: signoff-partition top-eco top-power-sources
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/iquique_cmp.toml --record -j $(SIGNOFF_CORES); echo $$? > $(SIGNOFF_STATUS)/iquique_cmp

signoff-checks: handoff
	$(MAKE) -k scan-flush-partition scan-flush-top scan-flush-bad-input checks checks-bad-input fourstate \
	  fourstate-bad-input rate-bound rate-bound-bad-input port-stages port-stages-bad-input handoff-check handoff-check-bad-input \
	  clock-regions clock-regions-bad-input top-long-nets \
	  antenna-strict antenna-strict-bad-input top-port-budget top-port-budget-bad-input \
	  rate-monitor-proof rate-monitor-proof-bad-input read-pointer-bound read-pointer-bound-bad-input \
	  lost-clear lost-clear-bad-input gap-bins-bad-input

# Release bars on the same layouts: make -j4 signoff release. A release
# run compares its figures with runs/signoff.csv and may not write it, so
# the partition's follows its sign-off run, and the top's first renews the
# figures of its new layout in a run of the recorded checks alone, which
# lets it run beside the top's sign-off.
RELEASE_OUT = build/signoff/release
RELEASE_FIGURES = bench,size,placement,routing,power,slack,constrained,exceptions
.PHONY: release release-partition release-top
release-partition: signoff-partition
	mkdir -p $(SIGNOFF_STATUS) $(RELEASE_OUT)
	signoff run signoff/cmp_partition.toml --release -j $(SIGNOFF_CORES) --out $(RELEASE_OUT)/cmp_partition; \
	  echo $$? > $(SIGNOFF_STATUS)/release_cmp_partition

release-top: signoff-partition top-eco top-power-sources
	mkdir -p $(SIGNOFF_STATUS) $(RELEASE_OUT)
	signoff run signoff/iquique_cmp.toml --only $(RELEASE_FIGURES) --record -j $(SIGNOFF_CORES) \
	  --out $(RELEASE_OUT)/record_iquique_cmp; echo $$? > $(SIGNOFF_STATUS)/record_iquique_cmp
	signoff run signoff/iquique_cmp.toml --release -j $(SIGNOFF_CORES) --out $(RELEASE_OUT)/iquique_cmp; \
	  echo $$? > $(SIGNOFF_STATUS)/release_iquique_cmp

release: release-partition release-top
	@for item in cmp_partition iquique_cmp; do echo "release: $$item exit status $$(cat $(SIGNOFF_STATUS)/release_$$item)"; done
	@test "$$(cat $(SIGNOFF_STATUS)/release_cmp_partition $(SIGNOFF_STATUS)/release_iquique_cmp | sort -u)" = 0

signoff: signoff-partition signoff-top
	$(MAKE) signoff-checks; echo $$? > $(SIGNOFF_STATUS)/checks
	@for item in cmp_partition iquique_cmp checks; do echo "signoff: $$item exit status $$(cat $(SIGNOFF_STATUS)/$$item)"; done
	@test "$$(cat $(SIGNOFF_STATUS)/cmp_partition $(SIGNOFF_STATUS)/iquique_cmp $(SIGNOFF_STATUS)/checks | sort -u)" = 0
