# Coverage and four-state targets

.PHONY: coverage fourstate fourstate-bad-input

PARTITION_SIGNOFF ?= signoff/cmp_partition.toml
TOP_SIGNOFF ?= signoff/iquique_cmp_early.toml
COVERAGE_PARTITION_OUT ?= build/signoff/coverage_partition
COVERAGE_TOP_OUT ?= build/signoff/coverage_top

# Coverage of all bench runs at both levels
coverage: $(PARTITION_SIGNOFF) $(TOP_SIGNOFF)
	signoff run $(PARTITION_SIGNOFF) --only coverage -j $(NUM_CORES) --out $(COVERAGE_PARTITION_OUT)
	signoff run $(TOP_SIGNOFF) --only coverage -j $(NUM_CORES) --out $(COVERAGE_TOP_OUT)

# Four-state simulation of the top after reset, and the same check seen
# failing on a wrapper whose irq has no reset
FOURSTATE_DESIGN ?= design.json
FOURSTATE_OUT ?= build/fourstate
FOURSTATE_FIXTURE ?= tests/cases/fourstate_unreset_irq.sv
FOURSTATE_SCRIPT = tb/fourstate/run_fourstate.py
FOURSTATE_TB = tb/fourstate/iquique_cmp_fourstate_tb.sv

fourstate: $(FOURSTATE_DESIGN) $(FOURSTATE_SCRIPT) $(FOURSTATE_TB)
	$(PYTHON) $(FOURSTATE_SCRIPT) --design $(FOURSTATE_DESIGN) --out $(FOURSTATE_OUT)/top

fourstate-bad-input: $(FOURSTATE_DESIGN) $(FOURSTATE_SCRIPT) $(FOURSTATE_TB) $(FOURSTATE_FIXTURE)
	$(PYTHON) $(FOURSTATE_SCRIPT) --design $(FOURSTATE_DESIGN) --out $(FOURSTATE_OUT)/bad_input \
	  --fixture $(FOURSTATE_FIXTURE) --expect-fail irq
