# iquique_cmp flow driver

# Include this from the project Makefile, which runs from the project root.
# Each stage runs again only when the content of its inputs changes, and
# the top is built from the abstract that the partition's flow writes.
TOP_WORK = build/iquique_cmp
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/iquique_cmp/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_CONFIG = flow/iquique_cmp/config.mk
TOP_CORES = 8
TOP_PARTITION ?= build/cmp_partition/views
TOP_PARTITION_VIEWS = $(TOP_PARTITION)/cmp_partition.lef $(foreach corner,slow fast typ,$(TOP_PARTITION)/cmp_partition_$(corner).lib)
TOP_RTL_FILES = $(foreach module,cmp_sync cmp_reset_sync cmp_clock_gate cmp_sram_512x32 cmp_reset_control \
  cmp_clear_window cmp_clock_control cmp_lane_input cmp_partition_port cmp_framer cmp_output_buffer cmp_uplink \
  cmp_rate_monitor cmp_rate_check cmp_bridge cmp_ahb_slave iquique_cmp,rtl/$(module).sv)
TOP_SDC_FILES = constraints/iquique_cmp/func.sdc constraints/iquique_cmp/shift.sdc
PYTHON ?= python3
TOP_STAGE = $(PYTHON) flow/common/stage.py
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  WORK_HOME=$(abspath $(TOP_WORK)) NUM_CORES=$(TOP_CORES) PARTITION_DIR=$(abspath $(TOP_PARTITION))
TOP_FACTS = cores=$(TOP_CORES) flow=$(FLOW_HOME) pdk=$(PDK_ROOT)

.PHONY: top top-synth top-floorplan top-place top-check top-timing top-bad-input top-bad-notch

top: top-check top-timing

top-synth: partition-views
	$(TOP_STAGE) $(TOP_STAMPS)/synth \
	  --inputs $(TOP_RTL_FILES) constraints/iquique_cmp/func.sdc $(TOP_CONFIG) $(TOP_PARTITION_VIEWS) \
	    flow/common/synth.tcl flow/common/scan_flops.v \
	  --facts $(TOP_FACTS) \
	  -- $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(TOP_STAGE) $(TOP_STAMPS)/floorplan \
	  --inputs $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_CONFIG) flow/common/scan_enable.tcl flow/common/tracks.tcl \
	    flow/iquique_cmp/outline.tcl flow/iquique_cmp/fastroute.tcl flow/iquique_cmp/pins.tcl \
	    flow/iquique_cmp/macros.tcl flow/iquique_cmp/rows.tcl flow/iquique_cmp/pdn.tcl \
	  --facts $(TOP_FACTS) \
	  -- $(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(TOP_STAGE) $(TOP_STAMPS)/place \
	  --inputs $(TOP_STAMPS)/floorplan $(TOP_CONFIG) flow/iquique_cmp/clock_root.tcl flow/iquique_cmp/global_place_done.tcl \
	    flow/iquique_cmp/port_place.tcl flow/common/tie_place.tcl flow/iquique_cmp/scan_tree.tcl flow/iquique_cmp/scan_stitch.tcl \
	    flow/iquique_cmp/spares.tcl flow/common/spares.tcl flow/iquique_cmp/repair_place.tcl flow/common/repair_setup.tcl \
	  --facts $(TOP_FACTS) \
	  -- $(TOP_ORFS) do-place

# Hold the placed top to its floorplan and scan targets
top-check: top-place
	$(TOP_STAGE) $(TOP_STAMPS)/check \
	  --inputs $(TOP_STAMPS)/place $(TOP_CONFIG) flow/check_floorplan.py flow/iquique_cmp/outline.tcl \
	    flow/iquique_cmp/notch.txt \
	  --facts $(TOP_FACTS) \
	  -- env PARTITION_DIR=$(abspath $(TOP_PARTITION)) $(PYTHON) flow/check_floorplan.py --level iquique_cmp \
	    --odb $(TOP_RESULTS)/3_place.odb --config $(TOP_CONFIG)

# Report placed setup at the slow corner and hold at the fast one
top-timing: top-place
	$(TOP_STAGE) $(TOP_STAMPS)/timing \
	  --inputs $(TOP_STAMPS)/place $(TOP_SDC_FILES) flow/iquique_cmp/report_place.tcl \
	  --facts $(TOP_FACTS) \
	  -- $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/iquique_cmp/report_place.tcl)

# Show the floorplan check failing on a settings file with signals on the
# power layer, and on a strip too low to hold the port modules
top-bad-input: top-place
	env PARTITION_DIR=$(abspath $(TOP_PARTITION)) $(PYTHON) flow/check_floorplan.py --level iquique_cmp \
	  --odb $(TOP_RESULTS)/3_place.odb --config tests/cases/floorplan_wrong_layer.mk --expect-fail "routing layers"
	env PARTITION_DIR=$(abspath $(TOP_PARTITION)) $(PYTHON) flow/check_floorplan.py --level iquique_cmp \
	  --odb $(TOP_RESULTS)/3_place.odb --config $(TOP_CONFIG) --port-strip 2.0 --expect-fail "port modules"

# Show the outline and the floorplan check refusing a notch that leaves the
# north strip too little height above the partitions
TOP_BAD_NOTCH = tests/cases/floorplan_notch_low.txt
top-bad-notch: top-place
	sh flow/checks/expect_fail.sh $(TOP_WORK)/bad_notch/outline.log "the north strip needs" -- \
	  env NOTCH_FILE=$(TOP_BAD_NOTCH) PARTITION_LEF=$(abspath $(TOP_PARTITION))/cmp_partition.lef \
	  tclsh flow/iquique_cmp/outline.tcl
	env PARTITION_DIR=$(abspath $(TOP_PARTITION)) $(PYTHON) flow/check_floorplan.py --level iquique_cmp \
	  --odb $(TOP_RESULTS)/3_place.odb --config $(TOP_CONFIG) --notch $(TOP_BAD_NOTCH) --expect-fail "notch fit"

# Time every partition port bit flat and on the partition alone, at
# sign-off's RC, against the port budgets of the specification; and the
# check seen failing with an output budget that leaves the partition less
# than its lane_data paths take
TOP_PORT_BUDGET = $(PYTHON) flow/checks/port_budget.py $(CHECKS_FLAT_DESIGN) \
  --slow-libs $(CHECKS_SLOW_LIBS) --fast-libs $(CHECKS_FAST_LIBS) \
  --top-sdc $(CHECKS_TOP_FUNC_SDC) --partition-sdc $(CHECKS_PARTITION_FUNC_SDC) --jobs 2 --threads 2
.PHONY: top-port-budget top-port-budget-bad-input
top-port-budget:
	$(TOP_PORT_BUDGET) --input-budget 3.3 --output-budget 3.3 --adc-budget 11.2 --out $(CHECKS_OUT)/port_budget

top-port-budget-bad-input:
	$(TOP_PORT_BUDGET) --input-budget 3.3 --output-budget 6.0 --adc-budget 11.2 --out $(CHECKS_OUT)/port_budget_bad \
	  --expect-fail "partition side lane_data"

# Clock trunks and trees, the top's sinks balanced to the partitions, and
# setup and hold repaired at both corners
TOP_BACKEND = flow/iquique_cmp/backend.mk
.PHONY: top-cts top-global-route top-detail-route top-route top-final top-gds

top-cts: top-place
	$(TOP_STAGE) $(TOP_STAMPS)/cts \
	  --inputs $(TOP_STAMPS)/place $(TOP_BACKEND) constraints/iquique_cmp/func.sdc flow/iquique_cmp/clock_trunk.tcl \
	    flow/iquique_cmp/after_tree.tcl flow/iquique_cmp/clock_balance.tcl flow/iquique_cmp/port_diodes.tcl \
	    flow/common/cts_sram_attach.tcl flow/common/cts_repair.tcl \
	    $(TOP_PARTITION)/cmp_partition_slow_latency.txt \
	  --facts $(TOP_FACTS) \
	  -- $(TOP_ORFS) do-4_1_cts do-4_cts

top-global-route: top-cts
	$(TOP_STAGE) $(TOP_STAMPS)/global_route \
	  --inputs $(TOP_STAMPS)/cts $(TOP_BACKEND) flow/iquique_cmp/fastroute.tcl flow/iquique_cmp/global_route.tcl \
	  --facts $(TOP_FACTS) \
	  -- $(TOP_ORFS) do-5_1_grt

top-detail-route: top-global-route
	$(TOP_STAGE) $(TOP_STAMPS)/detail_route \
	  --inputs $(TOP_STAMPS)/global_route $(TOP_BACKEND) \
	  --facts $(TOP_FACTS) \
	  -- $(TOP_ORFS) do-5_2_route

top-route: top-detail-route
	$(TOP_STAGE) $(TOP_STAMPS)/route \
	  --inputs $(TOP_STAMPS)/detail_route $(TOP_BACKEND) \
	  --facts $(TOP_FACTS) \
	  -- $(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

top-final: top-route
	$(TOP_STAGE) $(TOP_STAMPS)/final \
	  --inputs $(TOP_STAMPS)/route $(TOP_BACKEND) \
	  --facts $(TOP_FACTS) \
	  -- $(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

top-gds: top-final
	$(TOP_STAGE) $(TOP_STAMPS)/gds \
	  --inputs $(TOP_STAMPS)/final $(TOP_BACKEND) $(TOP_PARTITION)/cmp_partition.gds \
	  --facts $(TOP_FACTS) \
	  -- $(TOP_ORFS) do-gds

# Buffer the macro pins whose slew the routed layout puts near their limit
# and repair what capacitance, fanout and slew the routed top still misses,
# in a flow variant of its own, and finish that variant
TOP_ECO = $(TOP_WORK)/results/ihp-sg13g2/iquique_cmp/eco
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SLOW_LIBS = $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(TOP_PARTITION)/cmp_partition_slow.lib
TOP_FAST_LIBS = $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(TOP_PARTITION)/cmp_partition_fast.lib
.PHONY: top-eco top-eco-run
top-eco: top-gds
	$(TOP_STAGE) $(TOP_STAMPS)/eco \
	  --inputs $(TOP_STAMPS)/gds flow/common/eco_pin_buffers.tcl flow/iquique_cmp/eco_trunk.tcl flow/common/eco_diodes.tcl \
	    flow/common/eco_rounds.py flow/common/eco_extract.tcl flow/common/eco_repair.tcl flow/common/eco_route.tcl \
	    flow/common/rc_corner.py \
	    constraints/iquique_cmp/func.sdc constraints/iquique_cmp/shift.sdc $(TOP_PARTITION)/cmp_partition_slow_latency.txt \
	  --facts $(TOP_FACTS) rounds="$(TOP_ECO_ROUND_ARGS)" \
	  -- $(MAKE) -j1 --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST))) top-eco-run

# The first round balances the trunk at sign-off's maximum RC, brings the
# top's own core_clk groups to the partitions' mean register arrival,
# buffers pins and long outputs on the flow's extraction, and puts antenna
# diodes at the SRAMs' inputs and at the cells that partition outputs drive. The timing rounds then repair setup at the slow
# corner and hold at the fast one in both modes, each on its own extraction
# at sign-off's RC, until no endpoint fails and setup has 0.05 ns, at most
# five. Release 3.0's rounds stopped at the first without failing endpoints
# (+0.071 ns in sign_05, +0.010 ns in sign_04), so setup is repaired to
# 0.08 ns and judged against the 0.05 ns aim, as in release 3.1's ECO.
TOP_ECO_ROUND_ARGS = --setup-margin 0.08 --hold-margin 0.03 --setup-aim 0.05 --rounds 5
TOP_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
top-eco-run:
	mkdir -p $(TOP_ECO)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_1_fill.sdc
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_ECO)/
	$(PYTHON) flow/common/rc_corner.py $(TOP_RESULTS)/6_final.spef slow $(TOP_ECO)/rc/max_rc.spef
	ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_TRUNK_SPEF=$(TOP_ECO)/rc/max_rc.spef \
	  ECO_SDC=constraints/iquique_cmp/func.sdc ECO_LIBS="$(TOP_SLOW_LIBS)" ECO_FAST_LIBS="$(TOP_FAST_LIBS)" \
	  ECO_SLEW_NS=0.35 ECO_REPAIR_DESIGN=0 ECO_REPAIR_TIMING=0 ECO_ANTENNA=1 ECO_FIRST_TCL=flow/iquique_cmp/eco_trunk.tcl \
	  ECO_DIODES_TCL=flow/common/eco_diodes.tcl \
	  ECO_PARTITION_LATENCY=$(TOP_PARTITION)/cmp_partition_slow_latency.txt \
	  ECO_FASTROUTE=flow/iquique_cmp/fastroute.tcl \
	  FILL_CELLS="$(TOP_FILL_CELLS)" PLATFORM_DIR=$(TOP_PLATFORM) \
	  ECO_OUT=$(TOP_ECO)/6_0_pins.odb env -u FLOW_SCAN_FREE openroad -no_init -no_splash -threads $(TOP_CORES) \
	  -exit flow/common/eco_pin_buffers.tcl
	$(PYTHON) flow/common/eco_rounds.py --odb $(TOP_ECO)/6_0_pins.odb --out $(TOP_ECO)/6_1_fill.odb \
	  --work $(TOP_ECO)/rounds --rules $(TOP_PLATFORM)/rcx_patterns.rules --setrc $(TOP_PLATFORM)/setRC.tcl \
	  --slow-libs "$(TOP_SLOW_LIBS)" --fast-libs "$(TOP_FAST_LIBS)" \
	  --func-sdc constraints/iquique_cmp/func.sdc --shift-sdc constraints/iquique_cmp/shift.sdc \
	  --fastroute flow/iquique_cmp/fastroute.tcl --fill-cells "$(TOP_FILL_CELLS)" \
	  $(TOP_ECO_ROUND_ARGS) --threads $(TOP_CORES)
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# List the top's connections over 2 mm with their setup slack at the slow
# corner and sign-off's maximum RC, for the run records
TOP_LONG_ODB ?= $(TOP_ECO)/6_final.odb
TOP_LONG_SPEF ?= $(TOP_ECO)/6_final.spef
TOP_LONG_OUT ?= $(TOP_WORK)/long_nets/long_nets.txt
.PHONY: top-long-nets
top-long-nets:
	$(PYTHON) flow/common/rc_corner.py $(TOP_LONG_SPEF) slow $(dir $(TOP_LONG_OUT))/max_rc.spef
	LONG_LIBS="$(TOP_SLOW_LIBS)" LONG_ODB=$(TOP_LONG_ODB) LONG_SPEF=$(dir $(TOP_LONG_OUT))/max_rc.spef \
	  LONG_SDC=constraints/iquique_cmp/func.sdc LONG_MIN_UM=2000 LONG_OUT=$(TOP_LONG_OUT) \
	  openroad -no_init -no_splash -threads 4 -exit flow/checks/long_nets.tcl

# Write the supply feed points at the TopMetal2 strap ends for sign-off's IR
# analysis (signoff/iquique_cmp.sources.toml, committed)
.PHONY: top-power-sources
top-power-sources: top-eco
	SOURCES_ODB=$(TOP_ECO)/6_final.odb SOURCES_OUT=signoff/iquique_cmp.sources.toml \
	  openroad -no_init -no_splash -exit flow/iquique_cmp/power_sources.tcl

# Draw the routed top for the run records
TOP_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(TOP_PARTITION)/cmp_partition.lef
TOP_IMAGE_DEF ?= $(TOP_ECO)/6_final.def
.PHONY: top-image
top-image:
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/iquique_cmp/picture.py \
	  -rd def_file=$(TOP_IMAGE_DEF) -rd lefs="$(TOP_LEFS)" -rd png=$(TOP_WORK)/routed.png

# Write the outline, macro, pin and strap-end tables of the integration
# notes (doc/integration_pins.inc, committed) from the final database as it
# stands. Name the layout's run:
#   make integration-pins PINS_RUN=top_11
PINS_RUN ?= unnamed
.PHONY: integration-pins
integration-pins:
	PINS_ODB=$(TOP_ECO)/6_final.odb PINS_OUT=doc/integration_pins.inc PINS_RUN=$(PINS_RUN) \
	  openroad -no_init -no_splash -exit flow/iquique_cmp/pin_table.tcl

# Draw the merged top GDS with the partitions' and SRAMs' content, for the
# README
TOP_GDS_PICTURE ?= $(TOP_WORK)/top_gds.png
.PHONY: top-gds-picture
# Picture of the north strip with the port modules highlighted, from the
# placed top or another stage's database
TOP_STRIP_ODB ?= $(TOP_RESULTS)/3_place.odb
TOP_STRIP_PNG ?= $(TOP_WORK)/strip.png
.PHONY: top-strip-picture
top-strip-picture:
	STRIP_ODB=$(TOP_STRIP_ODB) STRIP_PNG=$(TOP_STRIP_PNG) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/iquique_cmp/strip_picture.tcl

top-gds-picture:
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/iquique_cmp/gds_picture.py -rd gds=$(TOP_ECO)/6_final.gds \
	  -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png=$(TOP_GDS_PICTURE)

# The ECO's antenna diodes drawn over the top's die and macros, for the
# run records
TOP_DIODES_IMAGE ?= $(TOP_WORK)/diodes.png
.PHONY: top-diodes-image
top-diodes-image:
	IMAGE_ODB=$(TOP_ECO)/6_final.odb IMAGE_BOXES=$(TOP_WORK)/diodes.txt IMAGE_PATTERN=eco_diode_* \
	  openroad -no_init -no_splash -exit flow/common/pad_boxes.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/common/marks_image.py -rd boxes=$(TOP_WORK)/diodes.txt \
	  -rd png=$(TOP_DIODES_IMAGE) -rd width=1200 -rd marker=5000
