export DESIGN_NAME = lane_partition
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
export BLOCK_DIR := $(PROJECT_DIR)/flow/lane_partition
export COMMON_DIR := $(PROJECT_DIR)/flow/common

# sources
RTL_LIST ?= $(PROJECT_DIR)/designs/lane_partition.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RTL_LIST)))
export FUNC_SDC = $(PROJECT_DIR)/constraints/lane_partition.func.sdc
export SDC_FILE = $(BLOCK_DIR)/flow.sdc

# memories
# The kit's own SRAM views: the platform's copies of the Liberty files give
# A_DOUT a maximum capacitance of 6.4e-14 pF, which stops the resizer.
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
# the SRAM has no -40 C view; its -55 C view stands in at the fast corner
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7440

# floorplan
export CORE_UTILIZATION_TARGET = 0.53
# Placement buffers, the clock tree and hold repair add to the synthesized
# cell area and its scan twins before sign-off measures utilization. The
# routed partition of run 43 held 1,098,438 um2 of cells against 857,718
# um2 synthesized with scan twins, a growth of 1.281; 1.275 keeps the die
# within the specification's goal of 2,806,000 um2 after rounding to rows.
export REPAIR_GROWTH = 1.275
export CORE_ASPECT = 0.42
export SRAM_GAP = 9.6
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
# Pins are placed by script inside the floorplan step. Given as a footprint
# script, ORFS leaves them where they are at placement, and without the
# additional files it loads no pad views.
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export TAPCELL_TCL = $(COMMON_DIR)/rows.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan_chains.tcl

# The tree step leaves the gated branches of the core clock unbalanced;
# flow/common/clock_balance.tcl balances every core clock pin within this
# window after it (slow corner, placement estimates).
export CLOCK_BALANCE_NET = clk_core
export CLOCK_BALANCE_WINDOW = 0.25
