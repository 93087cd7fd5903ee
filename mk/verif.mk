# Coverage and four-state targets

.PHONY: coverage fourstate fourstate-bad-input rate-bound rate-bound-bad-input port-stages port-stages-bad-input \
  lost-clear lost-clear-bad-input gap-bins-bad-input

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

# Every run of the top-level bench with the rate-bound check bound into the
# RTL, built from the commands of sign-off's bench folder, and the check seen
# failing twice: the levels run with a bound of 4 core edges, one short of
# the read crossings that it measures, and the back-pressure run with a bound
# of 5, which its read crossing reaches and so leaves no margin
RATE_BOUND_BENCH ?= build/signoff/bench_top/bench
RATE_BOUND_OUT ?= build/rate_bound

rate-bound: bench
	$(PYTHON) tb/run_probed.py --check rate_bound --bench $(RATE_BOUND_BENCH) --out $(RATE_BOUND_OUT)/all

rate-bound-bad-input: rate-bound
	$(PYTHON) tb/run_probed.py --check rate_bound --bench $(RATE_BOUND_BENCH) --out $(RATE_BOUND_OUT)/bad_input \
	  --built $(RATE_BOUND_OUT)/all --runs +test=levels --extra +rate_bound=4 --expect-fail "rate bound: partition"
	$(PYTHON) tb/run_probed.py --check rate_bound --bench $(RATE_BOUND_BENCH) --out $(RATE_BOUND_OUT)/bad_margin \
	  --built $(RATE_BOUND_OUT)/all --runs +test=backpressure_lane_sweep --extra +rate_bound=5 \
	  --expect-fail "rate bound: no margin left"

# Every run with probes on the partition pins and the top's lane inputs:
# each lane word reaches its lane input once, in order and unchanged, one
# port-stage edge later, each configuration answer comes two partition
# edges after its request, and no lane word moves at the pins in a restart
# or core reset cycle. The checks are seen failing on a stage of two edges,
# an answer after three, wait-state bounds below the table's and a lane
# hold that starts one edge early.
PORT_STAGES_OUT ?= build/port_stages

port-stages: bench
	$(PYTHON) tb/run_probed.py --check port_stages --bench $(RATE_BOUND_BENCH) --out $(PORT_STAGES_OUT)/all

port-stages-bad-input: port-stages
	$(PYTHON) tb/run_probed.py --check port_stages --bench $(RATE_BOUND_BENCH) --out $(PORT_STAGES_OUT)/bad_stage \
	  --built $(PORT_STAGES_OUT)/all --runs +test=backpressure_lane_sweep --extra "+port_stage_edges=2 +keep_going" \
	  --expect-fail "core edges after the partition handed it over, the port stage takes 2"
	$(PYTHON) tb/run_probed.py --check port_stages --bench $(RATE_BOUND_BENCH) --out $(PORT_STAGES_OUT)/bad_answer \
	  --built $(PORT_STAGES_OUT)/all --runs +test=config --extra +cfg_answer_edges=3 \
	  --expect-fail "cfg_rvalid 1, but cfg_valid was 0 3 edges"
	$(PYTHON) tb/run_probed.py --check port_stages --bench $(RATE_BOUND_BENCH) --out $(PORT_STAGES_OUT)/bad_bounds \
	  --built $(PORT_STAGES_OUT)/all --runs +test=config --extra +wait_bounds=4,6 \
	  --expect-fail "access timing: top register"
	$(PYTHON) tb/run_probed.py --check port_stages --bench $(RATE_BOUND_BENCH) --out $(PORT_STAGES_OUT)/bad_hold \
	  --built $(PORT_STAGES_OUT)/all --runs +test=resets_together --extra +lane_hold_lead=1 \
	  --expect-fail "edge(s) before a"

# Every run with a probe on each partition's lost-count snapshot: the clear
# bit that the adc side reads does not change while the adc side's request
# is high, a core reset included, and a clear that meets a core reset takes
# effect exactly when the adc side has taken it. The checks are seen failing
# when the window is held 100 ns past the fall of that request, which takes
# in the launch of the request after a clear, and when the clear sweep
# expects a word lost after each clear.
LOST_CLEAR_OUT ?= build/lost_clear

lost-clear: bench
	$(PYTHON) tb/run_probed.py --check lost_clear --bench $(RATE_BOUND_BENCH) --out $(LOST_CLEAR_OUT)/all

lost-clear-bad-input: lost-clear
	$(PYTHON) tb/run_probed.py --check lost_clear --bench $(RATE_BOUND_BENCH) --out $(LOST_CLEAR_OUT)/bad_input \
	  --built $(LOST_CLEAR_OUT)/all --runs +test=lost_clear_window --extra +lost_clear_hold_ns=100 \
	  --expect-fail "after the adc side's request fell"
	$(PYTHON) tb/run_probed.py --check lost_clear --bench $(RATE_BOUND_BENCH) --out $(LOST_CLEAR_OUT)/bad_since \
	  --built $(LOST_CLEAR_OUT)/all --runs +test=lost_clear_window --extra +clear_lost_since=2 \
	  --expect-fail "neither the whole clear nor none"

# The bins counters against the gap bins of the specification's word
# placement, seen failing on sign-off's bench when gap mode is taken to end
# after 255 contiguous words instead of 256
GAP_BINS_OUT ?= build/gap_bins

gap-bins-bad-input: bench
	mkdir -p $(GAP_BINS_OUT)
	$(RATE_BOUND_BENCH)/obj/bench +verilator+seed+1 +test=gaps_l1_same_context +gap_run=255 \
	  > $(GAP_BINS_OUT)/bad_run.log 2>&1; \
	  grep -q "BENCH FAIL.*segments: partition 0 lane 0 coded" $(GAP_BINS_OUT)/bad_run.log \
	  || { echo "gap-bins-bad-input: FAIL, no bins count fault in $(GAP_BINS_OUT)/bad_run.log"; exit 1; }
	@echo "gap-bins-bad-input: failed as expected, lane 0 bins against a gap mode of 255 words"

# The rate monitor's registered compares proved against the specification's
# level rule by k-induction (tb/formal/rate_monitor_proof.sby), and the same
# proof seen failing once the read pointer may jump. An undecided or
# crashed run has no PASS status and fails the target.
RATE_PROOF_OUT ?= build/formal
.PHONY: rate-monitor-proof rate-monitor-proof-bad-input
rate-monitor-proof:
	rm -rf $(RATE_PROOF_OUT)/rate_monitor_proof_proof
	mkdir -p $(RATE_PROOF_OUT)
	cd tb/formal && sby -f rate_monitor_proof.sby --prefix $(abspath $(RATE_PROOF_OUT))/rate_monitor_proof proof
	grep -q '^PASS 0' $(RATE_PROOF_OUT)/rate_monitor_proof_proof/status
	grep -q 'successful proof by k-induction' $(RATE_PROOF_OUT)/rate_monitor_proof_proof/logfile.txt
	@echo "rate-monitor-proof: PASS, proved by k-induction"

rate-monitor-proof-bad-input:
	rm -rf $(RATE_PROOF_OUT)/rate_monitor_proof_any_step
	mkdir -p $(RATE_PROOF_OUT)
	cd tb/formal && sby -f rate_monitor_proof.sby --prefix $(abspath $(RATE_PROOF_OUT))/rate_monitor_proof any_step; \
	  status=$$?; test $$status -eq 2 || { echo "rate-monitor-proof-bad-input: FAIL, sby exit status $$status, expected 2"; exit 1; }
	grep -q '^FAIL 2' $(RATE_PROOF_OUT)/rate_monitor_proof_any_step/status
	grep -q 'failed assertion' $(RATE_PROOF_OUT)/rate_monitor_proof_any_step/logfile.txt
	@echo "rate-monitor-proof-bad-input: failed as expected, a counterexample once the read pointer may jump"
