# Release 3.1: functional ECO on release 3.0's routed top
#
# make signoff still builds release 3.0 from the committed sources. The ECO
# applies eco/release_3_1.patch to a copy of them, synthesizes the patched
# top, copies the changed cones into release 3.0's final top database, and
# finishes that database as the flow variant feco.

ECO_PATCH = eco/release_3_1.patch
ECO_SOURCES = build/eco/src
ECO_DESIGN = $(ECO_SOURCES)/design.json
ECO_STAMPS = build/eco/stamps
TOP_FECO = $(TOP_WORK)/results/ihp-sg13g2/iquique_cmp/feco
TOP_FECO_WORK = build/eco/top
ECO_TOP_RTL = $(foreach module,cmp_sync cmp_reset_sync cmp_clock_gate cmp_sram_512x32 cmp_reset_control \
  cmp_clear_window cmp_clock_control cmp_lane_input cmp_framer cmp_output_buffer cmp_uplink cmp_rate_monitor \
  cmp_rate_check cmp_bridge cmp_ahb_slave iquique_cmp,$(ECO_SOURCES)/rtl/$(module).sv)
ECO_PREFIX = eco_t5_
ECO_RUN ?= unnamed

.PHONY: eco-sources top-feco-synth top-feco top-feco-run eco-signoff eco-release eco-release-run eco-checks

# Copy the released RTL, bench and design file, apply the patch, and point
# the copy's design file at the patched files
eco-sources:
	$(TOP_STAGE) $(ECO_STAMPS)/sources \
	  --inputs $(ECO_PATCH) design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) \
	  -- bash -c 'set -e; rm -rf $(ECO_SOURCES); mkdir -p $(ECO_SOURCES); cp -r rtl tb design.json $(ECO_SOURCES)/; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $(ECO_PATCH); \
	    sed -i -e "s#\"rtl/#\"$(ECO_SOURCES)/rtl/#" -e "s#\"tb/#\"$(ECO_SOURCES)/tb/#" $(ECO_DESIGN); \
	    echo "eco-sources: patched copy in $(ECO_SOURCES)"'

# Synthesize the patched top with the released flow settings
top-feco-synth: eco-sources partition-views
	$(TOP_STAGE) $(ECO_STAMPS)/synth \
	  --inputs $(ECO_STAMPS)/sources $(ECO_TOP_RTL) constraints/iquique_cmp/func.sdc $(TOP_CONFIG) \
	    $(TOP_PARTITION_VIEWS) flow/common/synth.tcl flow/common/scan_flops.v \
	  --facts $(TOP_FACTS) \
	  -- $(TOP_ORFS) FLOW_VARIANT=feco VERILOG_FILES="$(abspath $(ECO_TOP_RTL))" \
	    do-yosys-canonicalize do-yosys do-1_synth

# The ECO on the routed top: the changed cones copied in and the dead cells
# swept (eco_function.tcl), the spare cells and the diodes at the input
# ports (eco_spares.tcl), an incremental route, the spares protected, and
# timing rounds at sign-off's RC in both modes until the slow corner's setup
# slack reaches the 0.05 ns aim with nothing failing, at most five. Start
# cells keep their places. Each step writes a database of its own in
# $(TOP_FECO_WORK), and the spare table for the integration notes goes
# there too; name the run for it:
#   make top-feco ECO_RUN=sign_06
ECO_STANDARD_LIB = $(TOP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_MACRO_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(TOP_PARTITION)/cmp_partition_typ.lib
ECO_SCRIPTS = flow/common/eco_cones.py flow/iquique_cmp/eco_function.tcl flow/iquique_cmp/eco_spares.tcl \
  flow/common/eco_route.tcl flow/common/eco_rounds.py flow/common/eco_extract.tcl flow/common/eco_repair.tcl \
  flow/common/rc_corner.py

top-feco: top-eco top-feco-synth
	$(TOP_STAGE) $(ECO_STAMPS)/top \
	  --inputs $(TOP_STAMPS)/eco $(ECO_STAMPS)/synth $(ECO_SCRIPTS) $(TOP_BACKEND) \
	    constraints/iquique_cmp/func.sdc constraints/iquique_cmp/shift.sdc \
	  --facts $(TOP_FACTS) \
	  -- $(MAKE) -j1 --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST))) top-feco-run

top-feco-run:
	rm -rf $(TOP_FECO_WORK)
	mkdir -p $(TOP_FECO_WORK)
	$(PYTHON) flow/common/eco_cones.py --old $(TOP_RESULTS)/1_2_yosys.v --new $(TOP_FECO)/1_2_yosys.v --top iquique_cmp \
	  --liberty $(ECO_STANDARD_LIB) --macro-libs $(ECO_MACRO_LIBS) --layout-netlist $(TOP_ECO)/6_final.v \
	  --out $(TOP_FECO_WORK)/cones.json --tcl $(TOP_FECO_WORK)/cones.tcl
	set -o pipefail; ECO_ODB=$(TOP_ECO)/6_final.odb ECO_CONES=$(TOP_FECO_WORK)/cones.tcl ECO_OUT=$(TOP_FECO_WORK)/6_0_function.odb \
	  ECO_CHANGES=$(TOP_FECO_WORK)/changed.txt ECO_NETS=$(TOP_FECO_WORK)/nets.txt ECO_FROZEN=$(TOP_FECO_WORK)/frozen.toml \
	  ECO_START_CELLS=$(TOP_FECO_WORK)/start_cells.txt ECO_FROZEN_MORE="spare_*" ECO_PREFIX=$(ECO_PREFIX) openroad -no_init -no_splash -threads $(TOP_CORES) -exit flow/iquique_cmp/eco_function.tcl \
	  | tee $(TOP_FECO_WORK)/function.log | grep --line-buffered -E '^(eco_function|\[ERROR)'
	set -o pipefail; ECO_ODB=$(TOP_FECO_WORK)/6_0_function.odb ECO_OUT=$(TOP_FECO_WORK)/6_0_spares.odb \
	  ECO_CHANGES=$(TOP_FECO_WORK)/changed.txt ECO_SPARES_TABLE=$(TOP_FECO_WORK)/integration_spares.inc \
	  ECO_SPARES_STEP=add ECO_SPARES_RUN="$(ECO_RUN)" \
	  openroad -no_init -no_splash -threads $(TOP_CORES) -exit flow/iquique_cmp/eco_spares.tcl \
	  | tee $(TOP_FECO_WORK)/spares.log | grep --line-buffered -E '^(eco_spares|\[ERROR)'
	set -o pipefail; ECO_ODB=$(TOP_FECO_WORK)/6_0_spares.odb ECO_OUT=$(TOP_FECO_WORK)/6_0_routed.odb \
	  ECO_CHANGES=$(TOP_FECO_WORK)/changed.txt ECO_NETS=$(TOP_FECO_WORK)/nets.txt ECO_REMAKE=1 \
	  ECO_FASTROUTE=flow/iquique_cmp/fastroute.tcl FILL_CELLS="$(TOP_FILL_CELLS)" \
	  openroad -no_init -no_splash -threads $(TOP_CORES) -exit flow/common/eco_route.tcl \
	  | tee $(TOP_FECO_WORK)/route.log | grep --line-buffered -E '^(eco_route|\[ERROR)'
	set -o pipefail; ECO_ODB=$(TOP_FECO_WORK)/6_0_routed.odb ECO_OUT=$(TOP_FECO_WORK)/6_0_protected.odb ECO_SPARES_STEP=protect \
	  openroad -no_init -no_splash -threads $(TOP_CORES) -exit flow/iquique_cmp/eco_spares.tcl \
	  | tee $(TOP_FECO_WORK)/protect.log | grep --line-buffered -E '^(eco_spares|\[ERROR)'
	mkdir -p $(TOP_FECO)
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_FECO)/6_1_fill.sdc
	$(PYTHON) flow/common/eco_rounds.py --odb $(TOP_FECO_WORK)/6_0_protected.odb --out $(TOP_FECO)/6_1_fill.odb \
	  --work $(TOP_FECO_WORK)/rounds --rules $(TOP_PLATFORM)/rcx_patterns.rules --setrc $(TOP_PLATFORM)/setRC.tcl \
	  --slow-libs "$(TOP_SLOW_LIBS)" --fast-libs "$(TOP_FAST_LIBS)" \
	  --func-sdc constraints/iquique_cmp/func.sdc --shift-sdc constraints/iquique_cmp/shift.sdc \
	  --fastroute flow/iquique_cmp/fastroute.tcl --fill-cells "$(TOP_FILL_CELLS)" \
	  --setup-margin 0.08 --hold-margin 0.03 --setup-aim 0.05 --rounds 5 --remake \
	  --keep-sizes $(TOP_FECO_WORK)/start_cells.txt --threads $(TOP_CORES)
	$(TOP_ORFS) FLOW_VARIANT=feco do-6_report do-gds

# Sign-off of the ECO'd top, on the partition's unchanged layout. As with
# release 3.0, the release run follows a run of the figure groups that
# renews the recorded figures, since a release run may not write them; so
# the release does not wait for the whole sign-off run, and the two run
# side by side. make eco-release fails unless both end with status 0.
ECO_SIGNOFF = signoff/iquique_cmp_eco.toml
ECO_STATUS = build/signoff/status
ECO_RELEASE_OUT = build/signoff/release

eco-signoff: signoff-partition top-feco top-power-sources
	mkdir -p $(ECO_STATUS)
	signoff run $(ECO_SIGNOFF) --record -j $(SIGNOFF_CORES); echo $$? > $(ECO_STATUS)/iquique_cmp_eco

eco-release-run: signoff-partition top-feco top-power-sources
	mkdir -p $(ECO_STATUS) $(ECO_RELEASE_OUT)
	signoff run $(ECO_SIGNOFF) --only $(RELEASE_FIGURES) --record -j $(SIGNOFF_CORES) \
	  --out $(ECO_RELEASE_OUT)/record_iquique_cmp_eco; echo $$? > $(ECO_STATUS)/record_iquique_cmp_eco
	signoff run $(ECO_SIGNOFF) --release -j $(SIGNOFF_CORES) --out $(ECO_RELEASE_OUT)/iquique_cmp_eco; \
	  echo $$? > $(ECO_STATUS)/release_iquique_cmp_eco

eco-release: eco-signoff eco-release-run
	@for item in iquique_cmp_eco record_iquique_cmp_eco release_iquique_cmp_eco; do \
	  echo "eco-release: $$item exit status $$(cat $(ECO_STATUS)/$$item)"; done
	@test "$$(cat $(ECO_STATUS)/iquique_cmp_eco $(ECO_STATUS)/record_iquique_cmp_eco $(ECO_STATUS)/release_iquique_cmp_eco | sort -u)" = 0

# The project's own checks on the ECO'd top, each in a folder of its own:
# flat timing, clock arrivals and slew, the partition's budget in its four
# placements, scan flush, four-state and rate bound on the patched RTL,
# strict antenna, TopMetal2 and utilization
ECO_CHECKS_OUT = build/checks_eco
ECO_BENCH_OUT = build/signoff/bench_eco
ECO_HANDOFF = build/handoff_eco
ECO_STATUS_CHECKS = $(ECO_STATUS)/checks_eco
ECO_CHECK_SETTINGS = CHECKS_OUT=$(ECO_CHECKS_OUT) CHECKS_TOP_RESULTS=$(TOP_FECO) TOP_ECO=$(TOP_FECO) \
  TOP_ECO_RESULTS=$(TOP_FECO) HANDOFF=$(ECO_HANDOFF) SCAN_TOP_NETLIST=$(TOP_FECO)/6_final.v \
  SCAN_FLUSH_OUT=$(ECO_CHECKS_OUT)/scan_flush FOURSTATE_DESIGN=$(ECO_DESIGN) FOURSTATE_OUT=$(ECO_CHECKS_OUT)/fourstate \
  TOP_LONG_ODB=$(TOP_FECO)/6_final.odb TOP_LONG_SPEF=$(TOP_FECO)/6_final.spef \
  TOP_LONG_OUT=$(ECO_CHECKS_OUT)/long_nets/long_nets.txt

# The hand-off views of release 3.1: the ECO'd top and the unchanged
# partition
.PHONY: eco-handoff eco-doc-tables eco-partition-gds
eco-handoff: top-feco partition-views
	$(MAKE) --no-print-directory handoff-views TOP_ECO_RESULTS=$(TOP_FECO) HANDOFF=$(ECO_HANDOFF)

# The partition inside the ECO'd top's GDS is release 3.0's, shape for
# shape, and a copy with one rectangle added is told apart
RELEASED_TOP_GDS = $(TOP_WORK)/results/ihp-sg13g2/iquique_cmp/eco/6_final.gds
eco-partition-gds:
	mkdir -p $(ECO_CHECKS_OUT)
	$(CHECKS_KLAYOUT_PYTHON) flow/checks/gds_cell_equal.py --cell cmp_partition \
	  --gds $(RELEASED_TOP_GDS) $(TOP_FECO)/6_final.gds
	$(CHECKS_KLAYOUT_PYTHON) flow/checks/gds_cell_equal.py --cell cmp_partition \
	  --gds $(RELEASED_TOP_GDS) $(TOP_FECO)/6_final.gds --damage $(ECO_CHECKS_OUT)/damaged.gds --expect-fail

eco-checks: top-feco eco-handoff
	mkdir -p $(ECO_STATUS) $(ECO_CHECKS_OUT)
	signoff run $(ECO_SIGNOFF) --only bench --out $(ECO_BENCH_OUT); \
	  $(MAKE) -k $(ECO_CHECK_SETTINGS) eco-partition-gds scan-flush-top checks fourstate clock-regions \
	    top-long-nets antenna-strict handoff-check; status=$$?; \
	  $(PYTHON) tb/run_rate_bound.py --bench $(ECO_BENCH_OUT)/bench --design $(ECO_DESIGN) --out $(ECO_CHECKS_OUT)/rate_bound/all \
	    && test $$status = 0; echo $$? > $(ECO_STATUS_CHECKS)
	@echo "eco-checks: exit status $$(cat $(ECO_STATUS_CHECKS))"
	@test "$$(cat $(ECO_STATUS_CHECKS))" = 0

# The patched bench on release 3.0's RTL: the clear_window run and the lost
# run's clear_gates case fail there, and the other runs pass. The patched
# RTL as a bad input must fail the check on exactly those two runs.
ECO_BENCH_RELEASED = $(PYTHON) flow/checks/bench_released.py --bench-design $(ECO_DESIGN) --expect-fail clear_window,lost
.PHONY: eco-bench-released eco-bench-released-bad-input
eco-bench-released: eco-sources
	$(ECO_BENCH_RELEASED) --rtl-design design.json --label "release 3.0's RTL" --out $(ECO_CHECKS_OUT)/bench_released

eco-bench-released-bad-input: eco-sources
	mkdir -p $(ECO_CHECKS_OUT)
	$(ECO_BENCH_RELEASED) --rtl-design $(ECO_DESIGN) --label "the patched RTL" --out $(ECO_CHECKS_OUT)/bench_released_bad \
	  > $(ECO_CHECKS_OUT)/bench_released_bad.log 2>&1; status=$$?; cat $(ECO_CHECKS_OUT)/bench_released_bad.log; \
	  test $$status != 0 && grep -q "runs not as expected: lost, clear_window$$" $(ECO_CHECKS_OUT)/bench_released_bad.log
	@echo "eco-bench-released-bad-input: the patched RTL fails the check on lost and clear_window"

# Every generated table of the documents from release 3.1's layouts:
#   make eco-doc-tables DOC_RUN=NAME
eco-doc-tables:
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) doc-tables DOC_RUN=$(DOC_RUN)
	$(MAKE) --no-print-directory integration-spares ECO_RUN=$(DOC_RUN)

# Copy the ECO's spare table into the integration notes
# (doc/integration_spares.inc, committed). Run the ECO with its run's name
# first: make top-feco ECO_RUN=NAME
.PHONY: integration-spares
integration-spares:
	grep -q "run $(ECO_RUN)" $(TOP_FECO_WORK)/integration_spares.inc
	cp $(TOP_FECO_WORK)/integration_spares.inc doc/integration_spares.inc
