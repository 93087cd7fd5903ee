# Scan flush simulation

.PHONY: scan-flush-partition scan-flush-top scan-flush-bad-input

SCAN_PARTITION_NETLIST ?= build/cmp_partition/results/ihp-sg13g2/cmp_partition/eco/6_final.v
SCAN_TOP_NETLIST ?= build/iquique_cmp/results/ihp-sg13g2/iquique_cmp/eco/6_final.v
SCAN_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_FLUSH_OUT ?= build/scan_flush
SCAN_JOBS ?= 3
SCAN_SEED ?= 1
SCAN_FLUSH = $(PYTHON) flow/scan/scan_flush.py --liberty $(SCAN_LIBERTY) --jobs $(SCAN_JOBS) --seed $(SCAN_SEED)

# Every chain of the partition
scan-flush-partition:
	$(SCAN_FLUSH) --top cmp_partition --netlist $(SCAN_PARTITION_NETLIST) --out $(SCAN_FLUSH_OUT)/partition

# Every chain of the top, with its four partitions simulated from the
# partition's netlist
scan-flush-top:
	$(SCAN_FLUSH) --top iquique_cmp --netlist $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) --out $(SCAN_FLUSH_OUT)/top

# The same simulation on a copy of the partition with one scan input tied low
# in one chain and one clock gate's test enable tied low in another. It must
# report both chains.
SCAN_BAD_TIE_CHAIN ?= 1
SCAN_BAD_GATE_CHAIN ?= 2

scan-flush-bad-input:
	$(SCAN_FLUSH) --top cmp_partition --netlist $(SCAN_PARTITION_NETLIST) --out $(SCAN_FLUSH_OUT)/bad_input \
	  --tie-scan-in $(SCAN_BAD_TIE_CHAIN) --close-gate $(SCAN_BAD_GATE_CHAIN) \
	  --expect-fail "chain $(SCAN_BAD_TIE_CHAIN) (" "chain $(SCAN_BAD_GATE_CHAIN) ("
