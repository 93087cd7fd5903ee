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

# Function checks
bench:
	signoff run signoff/cmp_partition.toml --only lock,design,bench --out build/signoff/bench_partition
	signoff run signoff/iquique_cmp.toml --only lock,design,bench --out build/signoff/bench_top

mutants:
	signoff run signoff/cmp_partition.toml --only mutants --out build/signoff/mutants_partition
	signoff run signoff/iquique_cmp.toml --only mutants --out build/signoff/mutants_top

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
	signoff run signoff/iquique_cmp.toml --early $(TOP_EARLY_NETLIST) --out build/signoff/early_top

# Floorplan and scan targets of the partition placed by the CI flow, and the
# check seen failing on a settings file with the wrong utilization
PARTITION_BASE = build/cmp_partition/results/ihp-sg13g2/cmp_partition/base
PARTITION_FLOORPLAN_CHECK = $(PYTHON) flow/check_floorplan.py --level cmp_partition --odb $(PARTITION_GP_ODB) \
  --floorplan-odb $(PARTITION_BASE)/2_1_floorplan.odb --netlist-odb $(PARTITION_BASE)/1_synth.odb

floorplan-check-partition: partition-ci
	$(PARTITION_FLOORPLAN_CHECK) --config flow/cmp_partition/config.mk
	$(PARTITION_FLOORPLAN_CHECK) --config tests/cases/floorplan_wrong_utilization.mk --expect-fail "utilization setting"

# Landing check
ci: model-test bench coverage mutants fourstate fourstate-bad-input partition-ci floorplan-check-partition early-partition \
  early-top
