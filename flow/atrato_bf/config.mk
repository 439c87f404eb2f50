export DESIGN_NAME = atrato_bf
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
export BLOCK_DIR := $(PROJECT_DIR)/flow/atrato_bf
export COMMON_DIR := $(PROJECT_DIR)/flow/common
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/lane_partition/views

# sources
RTL_LIST ?= $(PROJECT_DIR)/design.json
# The partition comes from its view; read as a black box from its RTL it
# would drag its generate variables in as parameters.
export VERILOG_FILES ?= $(filter-out %/rtl/lane_partition.sv,$(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RTL_LIST))))
export FUNC_SDC = $(PROJECT_DIR)/constraints/atrato_bf.func.sdc
export SDC_FILE = $(BLOCK_DIR)/flow.sdc

# partitions, hard macros from their own abstract
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/lane_partition.lef
# Synthesis still reads the partition's submodules, which name the SRAM, so
# the SRAM's typical view is loaded to keep them legal.
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/lane_partition_typ.lib
export ADDITIONAL_TYP_LIBS = $(PARTITION_VIEWS)/lane_partition_typ.lib $(SRAM_LIB)
export ADDITIONAL_SLOW_LIBS = $(PARTITION_VIEWS)/lane_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_VIEWS)/lane_partition_fast.lib
export CORNERS = slow fast
# wire values of the estimates, scaled at the slow corner towards sign-off's
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/layer_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7440

# floorplan
# The corner region's own utilization sets its height. At 0.50 (261 um)
# about 1,490 nets crossed its middle against about 1,570 horizontal tracks,
# and global routing overflowed there.
export TOP_UTILIZATION_TARGET = 0.40
# Placement buffers, the clock tree and hold repair add to the synthesized
# cell area and its scan twins before sign-off measures utilization.
export REPAIR_GROWTH = 1.20
export PARTITION_CHANNEL = 40
# The west channel carries u_lane0's 223 buses and u_lane1's 111 outputs
# past u_lane1's south-west corner. At 100 um that was about 340 vertical
# nets against about 364 tracks, and global routing kept 31 overflows there.
export EDGE_CHANNEL = 120
export EDGE_MARGIN = 20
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
export TAPCELL_TCL = $(BLOCK_DIR)/rows.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export PLACE_DENSITY = 0.60
# Under ideal clocks the partitions' views count their own 2.35 ns of
# insertion but not the top's, so the placer saw -8 ns on every path from a
# partition pin. Its net weights then pulled logic along the arms, and after
# its second timing pass the placement grew to ten times its wire length and
# stopped converging. The top is placed for wire length and routability,
# and timing is repaired after the clock tree.
export GPL_TIMING_DRIVEN = 0
# The routability passes judge congestion by the global router's own
# estimate. Their default estimate (RUDY) read the partitions' areas as
# congested (44% of the tiles overflowed at every pass), inflated the top's
# cells by 57% and spread them thin: u_gain's 6,600 cells over 1.1 mm, with
# the final add's carry chain on wires of up to 200 um a gate (run 22).
# Without the passes the corner region's west end overflowed in global
# routing (980 and 1,499 overflows at densities of 0.60 and 0.50, runs 23
# and 24). With the router's estimate the cells were inflated by 41% and
# u_gain took 800 um.
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_use_grt
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan_chains.tcl
# Repair buffers on the long arm wires can land over the notch, far from any
# row, so legalization may move a cell up to about 1.9 mm.
export DETAIL_PLACEMENT_ARGS = -max_displacement {4000 500}
export PRE_DETAIL_PLACE_TCL = $(BLOCK_DIR)/pre_detail_place.tcl
