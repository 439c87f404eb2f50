PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

SCAN_DIR := build/scan
SCAN_THREADS ?= 3
SCAN_NETLIST_lane_partition ?= build/lane_partition/final.v
SCAN_NETLIST_atrato_bf ?= build/atrato_bf/final.v
SCAN_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
SCAN_SIM = python3 tests/scan/scan_sim.py --threads $(SCAN_THREADS) \
	--liberty $(SCAN_LIBERTY) --macro-liberty $(SCAN_SRAM_LIBERTY)

# clock of each chain, in chain order
SCAN_CLOCKS_lane_partition := clk_rx clk_core clk_core clk_core
SCAN_CLOCKS_atrato_bf := $(foreach lane,0 1 2 3,clk_rx$(lane) clk_core clk_core clk_core) clk_reg clk_core clk_core clk_core

.PHONY: scan-sim-lane_partition scan-sim-atrato_bf scan-sim-selftest

scan-sim-lane_partition:
	$(SCAN_SIM) --top lane_partition --clocks "$(SCAN_CLOCKS_lane_partition)" \
		--netlist $(SCAN_NETLIST_lane_partition) --work $(SCAN_DIR)/lane_partition

# The partitions are simulated inside the top from their own netlist.
scan-sim-atrato_bf:
	$(SCAN_SIM) --top atrato_bf --clocks "$(SCAN_CLOCKS_atrato_bf)" \
		--netlist $(SCAN_NETLIST_atrato_bf) --netlist $(SCAN_NETLIST_lane_partition) --work $(SCAN_DIR)/atrato_bf

# Every bad input is a copy of the partition netlist with one fault, and each
# must fail for its own reason. The netlist itself must pass first, or a fault
# could be reported that was there before the change.
SCAN_BAD_INPUTS := cut swap sync clock gate enable

scan-sim-selftest: scan-sim-lane_partition
	@mkdir -p $(SCAN_DIR); \
	failed=0; \
	for kind in $(SCAN_BAD_INPUTS); do \
		$(SCAN_SIM) --top lane_partition --clocks "$(SCAN_CLOCKS_lane_partition)" \
			--netlist $(SCAN_NETLIST_lane_partition) --work $(SCAN_DIR)/selftest_$$kind --mutate $$kind \
			> $(SCAN_DIR)/selftest_$$kind.log 2>&1 || failed=1; \
		head -n 1 $(SCAN_DIR)/selftest_$$kind.log; \
		tail -n 1 $(SCAN_DIR)/selftest_$$kind.log; \
	done; \
	exit $$failed
