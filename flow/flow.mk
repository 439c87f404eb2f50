FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_THREADS ?= 8

STAGE = $(FLOW_DIR)/stage.sh
empty :=
space := $(empty) $(empty)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
export NUM_CORES = $(FLOW_THREADS)
RTL_OF = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

# One set of stage targets for each level. Each stage saves its database
# under build/LEVEL/ and feeds it to the ORFS work area of the next stage,
# so a stage reruns only when the content of its inputs changes. The SDC
# that OpenSTA writes after the floorplan loses the exceptions on replaced
# flops, so every later step reads the project's own SDC.
define level_rules
$(1)_CONFIG = $(FLOW_DIR)/$(1)/config.mk
$(1)_BUILD = $(BUILD_DIR)/$(1)
$(1)_RESULTS = $$($(1)_BUILD)/orfs/results/ihp-sg13g2/$(1)/base
$(1)_RTL = $$(call RTL_OF,$$($(1)_JSON))
$(1)_ORFS = $(ORFS) DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) WORK_HOME=$$($(1)_BUILD)/orfs RTL_LIST=$$($(1)_JSON)
# The clock tree and later steps read backend.mk, which adds the settings of
# each step so far to config.mk, so that a step's settings redo only the
# steps from it on.
$(1)_BACKEND = $(FLOW_DIR)/$(1)/backend.mk
$(1)_ORFS_BACKEND = $(ORFS) DESIGN_CONFIG=$$(abspath $$($(1)_BACKEND)) WORK_HOME=$$($(1)_BUILD)/orfs RTL_LIST=$$($(1)_JSON)
$(1)_SDC = $(FLOW_DIR)/$(1)/flow.sdc
$(1)_SDC_INPUTS = $$($(1)_SDC) $(PROJECT_DIR)/constraints/$(1).func.sdc
$(1)_FLOORPLAN_TCL = $$(addprefix $(FLOW_DIR)/,common/area.tcl common/tracks.tcl common/fastroute.tcl \
  common/pins.tcl common/scan_replace.tcl $$($(1)_ROWS) $(1)/floorplan.tcl $(1)/pins.tcl $(1)/macros.tcl \
  $(1)/pdn.tcl)
$(1)_PLACE_TCL = $(FLOW_DIR)/common/scan.tcl $(FLOW_DIR)/$(1)/scan_chains.tcl $(FLOW_DIR)/$(1)/place.tcl $$($(1)_PLACE_EXTRA)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) check-floorplan-$(1) snapshot-$(1) timing-$(1) \
  cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1)

synth-$(1): $$($(1)_DEPENDS)
	$(STAGE) $$($(1)_BUILD)/synth.v $$($(1)_RTL) $$($(1)_CONFIG) $$($(1)_VIEWS) -- \
	  bash -c 'set -e; $$($(1)_ORFS) do-yosys-canonicalize do-yosys; \
	    cp $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_BUILD)/synth.v; \
	    cp $$($(1)_BUILD)/orfs/reports/ihp-sg13g2/$(1)/base/synth_stat.txt $$($(1)_BUILD)/synth_stat.txt'

floorplan-$(1): synth-$(1)
	$(STAGE) $$($(1)_BUILD)/floorplan.odb $$($(1)_BUILD)/synth.v $$($(1)_CONFIG) $$($(1)_SDC_INPUTS) \
	  $$($(1)_FLOORPLAN_TCL) $$($(1)_VIEWS) -- \
	  bash -c 'set -e; mkdir -p $$($(1)_RESULTS); \
	    cp $$($(1)_BUILD)/synth.v $$($(1)_RESULTS)/1_2_yosys.v; \
	    cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc; \
	    $$($(1)_ORFS) do-1_synth do-2_1_floorplan; \
	    cp $$($(1)_SDC) $$($(1)_RESULTS)/2_1_floorplan.sdc; \
	    $$($(1)_ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	      do-2_floorplan do-2_floorplan.sdc; \
	    cp $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_BUILD)/floorplan.odb'

place-$(1): floorplan-$(1)
	$(STAGE) $$($(1)_BUILD)/placed.odb $$($(1)_BUILD)/floorplan.odb $$($(1)_CONFIG) $$($(1)_SDC_INPUTS) \
	  $$($(1)_PLACE_TCL) $$($(1)_VIEWS) -- \
	  bash -c 'set -e; \
	    cp $$($(1)_BUILD)/floorplan.odb $$($(1)_RESULTS)/2_floorplan.odb; \
	    cp $$($(1)_SDC) $$($(1)_RESULTS)/2_floorplan.sdc; \
	    $$($(1)_ORFS) do-place; \
	    cp $$($(1)_RESULTS)/3_place.odb $$($(1)_BUILD)/placed.odb'

# From the clock tree on, every step reads tree.sdc, which measures the
# port budgets against the built tree.
$(1)_TREE_SDC = $(FLOW_DIR)/common/tree.sdc

cts-$(1): place-$(1)
	$(STAGE) $$($(1)_BUILD)/cts.odb $$($(1)_BUILD)/placed.odb $$($(1)_CONFIG) $$($(1)_BACKEND) $(FLOW_DIR)/common/cts.mk $$($(1)_SDC_INPUTS) \
	  $(FLOW_DIR)/common/post_cts.tcl $(FLOW_DIR)/common/clock_balance.tcl $(FLOW_DIR)/common/clock_repair.tcl $(FLOW_DIR)/common/scan_finish.tcl $$($(1)_TREE_SDC) $$($(1)_CTS_TCL) $$($(1)_VIEWS) -- \
	  bash -c 'set -e; \
	    cp $$($(1)_BUILD)/placed.odb $$($(1)_RESULTS)/3_place.odb; \
	    cp $$($(1)_SDC) $$($(1)_RESULTS)/3_place.sdc; \
	    $$($(1)_ORFS_BACKEND) BACKEND_STEPS="cts" do-cts; \
	    cp $$($(1)_RESULTS)/4_cts.odb $$($(1)_BUILD)/cts.odb'

grt-$(1): cts-$(1)
	$(STAGE) $$($(1)_BUILD)/grt.odb $$($(1)_BUILD)/cts.odb $$($(1)_CONFIG) $$($(1)_BACKEND) $(FLOW_DIR)/common/cts.mk $$($(1)_SDC_INPUTS) \
	  $$($(1)_TREE_SDC) $(FLOW_DIR)/common/fastroute.tcl $$($(1)_GRT_TCL) $$($(1)_VIEWS) -- \
	  bash -c 'set -e; \
	    cp $$($(1)_BUILD)/cts.odb $$($(1)_RESULTS)/4_cts.odb; \
	    cp $$($(1)_TREE_SDC) $$($(1)_RESULTS)/4_cts.sdc; \
	    $$($(1)_ORFS_BACKEND) BACKEND_STEPS="cts" do-5_1_grt; \
	    cp $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_BUILD)/grt.odb'

route-$(1): grt-$(1)
	$(STAGE) $$($(1)_BUILD)/routed.odb $$($(1)_BUILD)/grt.odb $$($(1)_CONFIG) $$($(1)_BACKEND) $(FLOW_DIR)/common/cts.mk $(FLOW_DIR)/common/route.mk $$($(1)_SDC_INPUTS) \
	  $$($(1)_TREE_SDC) $$($(1)_VIEWS) -- \
	  bash -c 'set -e; \
	    cp $$($(1)_BUILD)/grt.odb $$($(1)_RESULTS)/5_1_grt.odb; \
	    cp $$($(1)_TREE_SDC) $$($(1)_RESULTS)/5_1_grt.sdc; \
	    $$($(1)_ORFS_BACKEND) BACKEND_STEPS="cts route" do-5_2_route do-5_3_fillcell do-5_route; \
	    cp $$($(1)_RESULTS)/5_route.odb $$($(1)_BUILD)/routed.odb'

eco-$(1): route-$(1)
	$(STAGE) $$($(1)_BUILD)/eco.odb $$($(1)_BUILD)/routed.odb $$($(1)_CONFIG) $$($(1)_BACKEND) $(FLOW_DIR)/common/cts.mk $(FLOW_DIR)/common/route.mk $$($(1)_SDC_INPUTS) \
	  $$($(1)_TREE_SDC) $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/unbuffer.tcl $(FLOW_DIR)/common/eco_extract.tcl $$($(1)_ECO_EXTRA) $$($(1)_VIEWS) -- \
	  bash -c 'set -e; \
	    cp $$($(1)_BUILD)/routed.odb $$($(1)_RESULTS)/5_route.odb; \
	    cp $$($(1)_TREE_SDC) $$($(1)_RESULTS)/5_route.sdc; \
	    rm -f $$($(1)_RESULTS)/5_route_eco.odb $$($(1)_RESULTS)/5_eco_before.spef; \
	    $$($(1)_ORFS_BACKEND) BACKEND_STEPS="cts route" RUN_SCRIPT=$(FLOW_DIR)/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run;$$($(1)_CLOCK_ECO) \
	    $$($(1)_ORFS_BACKEND) BACKEND_STEPS="cts route" RUN_SCRIPT=$$($(1)_ECO_TCL) RUN_LOG_NAME_STEM=5_4_eco run; \
	    cp $$($(1)_RESULTS)/5_route_eco.odb $$($(1)_BUILD)/eco.odb'

final-$(1): eco-$(1)
	$(STAGE) $$($(1)_BUILD)/final.odb $$($(1)_BUILD)/eco.odb $$($(1)_CONFIG) $$($(1)_BACKEND) $(FLOW_DIR)/common/cts.mk $(FLOW_DIR)/common/route.mk $(FLOW_DIR)/common/final.mk $$($(1)_SDC_INPUTS) \
	  $$($(1)_TREE_SDC) $$($(1)_FINAL_EXTRA) $$($(1)_VIEWS) -- \
	  bash -c 'set -e; \
	    cp $$($(1)_BUILD)/eco.odb $$($(1)_RESULTS)/5_route.odb; \
	    cp $$($(1)_TREE_SDC) $$($(1)_RESULTS)/5_route.sdc; \
	    $$($(1)_ORFS_BACKEND) BACKEND_STEPS="cts route final"$$($(1)_FINAL_VARS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds; \
	    for ext in gds v def spef; do cp $$($(1)_RESULTS)/6_final.$$$$ext $$($(1)_BUILD)/final.$$$$ext; done; \
	    cp $$($(1)_RESULTS)/6_final.odb $$($(1)_BUILD)/final.odb'

timing-$(1): place-$(1)
	REPORT_DB=$$($(1)_BUILD)/placed.odb REPORT_SDC=$(PROJECT_DIR)/constraints/$(1).func.sdc \
	  REPORT_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $$($(1)_SLOW_VIEWS)" \
	  openroad -no_init -exit $(FLOW_DIR)/common/timing_report.tcl > $$($(1)_BUILD)/placed_timing_slow.txt
	grep -A3 '^tns' $$($(1)_BUILD)/placed_timing_slow.txt

check-floorplan-$(1): place-$(1)
	LEVEL=$(1) CHECK_DB=$$($(1)_BUILD)/placed.odb openroad -no_init -exit $(FLOW_DIR)/check_floorplan.tcl

snapshot-$(1): place-$(1)
	$(STAGE) $$($(1)_BUILD)/placed.png $$($(1)_BUILD)/placed.odb $(FLOW_DIR)/common/snapshot.py -- \
	  bash -c 'set -e; SNAPSHOT_DB=$$($(1)_BUILD)/placed.odb SNAPSHOT_DEF=$$($(1)_BUILD)/placed.def \
	    openroad -no_init -exit $(FLOW_DIR)/common/snapshot.tcl > $$($(1)_BUILD)/snapshot.log 2>&1; \
	    klayout -zz -r $(FLOW_DIR)/common/snapshot.py -rd def_file=$$($(1)_BUILD)/placed.def \
	      -rd png=$$($(1)_BUILD)/placed.png -rd lefs="$$(SNAPSHOT_LEFS) $$($(1)_SNAPSHOT_LEFS)" >> $$($(1)_BUILD)/snapshot.log 2>&1'
endef

SNAPSHOT_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef)

lane_partition_JSON ?= $(PROJECT_DIR)/designs/lane_partition.json
lane_partition_ROWS = common/rows.tcl
lane_partition_ECO_TCL = $(FLOW_DIR)/common/eco.tcl
lane_partition_SNAPSHOT_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
lane_partition_SLOW_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
lane_partition_GRT_TCL = $(FLOW_DIR)/lane_partition/pre_route.tcl
# the partition leaves TopMetal2 and its fill to the top
lane_partition_FINAL_EXTRA = $(FLOW_DIR)/lane_partition/pre_final_report.tcl
lane_partition_FINAL_VARS = $(space)PRE_FINAL_REPORT_TCL=$(abspath $(FLOW_DIR)/lane_partition/pre_final_report.tcl)
$(eval $(call level_rules,lane_partition))

# Abstract of the partition, one openroad session a corner. The routed
# partition gives the views of record. CI builds the top against views of
# the placed partition (PARTITION_STAGE=placed), which are estimates; the
# stage's hash tells the two apart.
PARTITION_STAGE ?= final
PARTITION_DB = $(BUILD_DIR)/lane_partition/$(if $(filter placed,$(PARTITION_STAGE)),placed,final).odb
PARTITION_VIEWS = $(BUILD_DIR)/lane_partition/views
export PARTITION_VIEWS
PARTITION_VIEW_FILES = $(addprefix $(PARTITION_VIEWS)/lane_partition,.lef _slow.lib _fast.lib _typ.lib)

CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
# the SRAM has no -40 C view; its -55 C view stands in at the fast corner
lane_partition_VIEW_LIBS_slow = $(CELL_LIBS)_slow_1p08V_125C.lib $(SRAM_LIBS)_slow_1p08V_125C.lib
lane_partition_VIEW_LIBS_typ = $(CELL_LIBS)_typ_1p20V_25C.lib $(SRAM_LIBS)_typ_1p20V_25C.lib
lane_partition_VIEW_LIBS_fast = $(CELL_LIBS)_fast_1p32V_m40C.lib $(SRAM_LIBS)_fast_1p32V_m55C.lib

# views DB DIR STAGE LEVEL MODE: one session a corner. A level may give
# its libraries by mode (LEVEL_VIEW_LIBS_MODE_CORNER).
define write_views
bash -c 'set -e; mkdir -p $(2); for corner in slow fast typ; do \
	  case $$corner in slow) libs="$(or $($(4)_VIEW_LIBS_$(5)_slow),$($(4)_VIEW_LIBS_slow))";; \
	    fast) libs="$(or $($(4)_VIEW_LIBS_$(5)_fast),$($(4)_VIEW_LIBS_fast))";; \
	    *) libs="$(or $($(4)_VIEW_LIBS_$(5)_typ),$($(4)_VIEW_LIBS_typ))";; esac; \
	  VIEW_NAME=$(4) VIEW_MODE=$(5) VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DB=$(1) VIEW_DIR=$(2) VIEW_STAGE=$(3) \
	  VIEW_SDC=$(PROJECT_DIR)/constraints/$(4).$(5).sdc \
	  openroad -no_init -threads $$NUM_CORES -exit $(FLOW_DIR)/common/views.tcl \
	    > $(2)/$(5)_$$corner.log 2>&1 || { tail -20 $(2)/$(5)_$$corner.log; exit 1; }; done'
endef

# The functional views serve the top's flow and its func mode. The shift
# views, whose scan_en has setup and hold, serve the shift mode of the
# top's sign-off and the hand-off.
.PHONY: views-lane_partition
views-lane_partition: $(if $(filter placed,$(PARTITION_STAGE)),place,final)-lane_partition
	$(STAGE) $(PARTITION_VIEWS)/lane_partition.lef $(PARTITION_DB) \
	  $(FLOW_DIR)/common/views.tcl $(PROJECT_DIR)/constraints/lane_partition.func.sdc -- \
	  $(call write_views,$(PARTITION_DB),$(PARTITION_VIEWS),$(PARTITION_STAGE),lane_partition,func)
	$(STAGE) $(PARTITION_VIEWS)/lane_partition_shift_typ.lib $(PARTITION_DB) \
	  $(FLOW_DIR)/common/views.tcl $(PROJECT_DIR)/constraints/lane_partition.shift.sdc -- \
	  $(call write_views,$(PARTITION_DB),$(PARTITION_VIEWS),$(PARTITION_STAGE),lane_partition,shift)

atrato_bf_JSON ?= $(PROJECT_DIR)/design.json
atrato_bf_ROWS = atrato_bf/rows.tcl
atrato_bf_DEPENDS = views-lane_partition
# every stage of the top reads the partition's views and its wire values
atrato_bf_VIEWS = $(PARTITION_VIEW_FILES) $(FLOW_DIR)/atrato_bf/layer_rc.tcl
atrato_bf_SNAPSHOT_LEFS = $(PARTITION_VIEWS)/lane_partition.lef
atrato_bf_SLOW_VIEWS = $(PARTITION_VIEWS)/lane_partition_slow.lib
atrato_bf_PLACE_EXTRA = $(FLOW_DIR)/atrato_bf/pre_detail_place.tcl
atrato_bf_ECO_TCL = $(FLOW_DIR)/atrato_bf/eco.tcl
atrato_bf_ECO_EXTRA = $(atrato_bf_ECO_TCL) $(FLOW_DIR)/atrato_bf/port_nets.tcl $(FLOW_DIR)/atrato_bf/eco_sizing.tcl \
  $(FLOW_DIR)/atrato_bf/clock_eco_stage.tcl $(FLOW_DIR)/atrato_bf/clock_eco.tcl
# the partition clock pins balanced on the routed wires, and extracted again
atrato_bf_CLOCK_ECO = $(atrato_bf_ORFS_BACKEND) BACKEND_STEPS="cts route" RUN_SCRIPT=$(FLOW_DIR)/atrato_bf/clock_eco_stage.tcl \
  RUN_LOG_NAME_STEM=5_4_clock_eco run; $(atrato_bf_ORFS_BACKEND) BACKEND_STEPS="cts route" \
  RUN_SCRIPT=$(FLOW_DIR)/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_after_clock run;
atrato_bf_FINAL_EXTRA = $(FLOW_DIR)/atrato_bf/pre_final_report.tcl $(FLOW_DIR)/atrato_bf/notch_fill.tcl $(BUILD_DIR)/lane_partition/final.gds
# settings of the final step alone, so that the earlier steps stand
atrato_bf_FINAL_VARS = $(space)PRE_FINAL_REPORT_TCL=$(abspath $(FLOW_DIR)/atrato_bf/pre_final_report.tcl) \
  ADDITIONAL_GDS=$(BUILD_DIR)/lane_partition/final.gds
atrato_bf_CTS_TCL = $(FLOW_DIR)/atrato_bf/post_cts.tcl $(FLOW_DIR)/atrato_bf/notch_buffers.tcl $(FLOW_DIR)/atrato_bf/buffer_chains.tcl \
  $(FLOW_DIR)/atrato_bf/partition_clocks.tcl
atrato_bf_GRT_TCL = $(FLOW_DIR)/atrato_bf/pre_route.tcl $(FLOW_DIR)/atrato_bf/partition_diodes.tcl \
  $(FLOW_DIR)/atrato_bf/post_route.tcl $(FLOW_DIR)/atrato_bf/buffer_chains.tcl
$(eval $(call level_rules,atrato_bf))

# Floorplan picture of the routed top in the README: partitions and their
# SRAMs, the top's cells by unit, the lane port buffers and the TopMetal2
# straps. It reads the final databases and builds nothing.
SNAPSHOT_FINAL_DB ?= $(BUILD_DIR)/atrato_bf/final.odb
SNAPSHOT_PARTITION_DB ?= $(BUILD_DIR)/lane_partition/final.odb
SNAPSHOT_WORK ?= $(BUILD_DIR)/atrato_bf
SNAPSHOT_PNG ?= $(PROJECT_DIR)/runs/atrato_bf_routed.png
SNAPSHOT_RUN ?= build of commit $(shell git rev-parse --short HEAD)
atrato_bf_LANE_PORTS = clk_rx* rst_rx*_n rx*_code*

.PHONY: snapshot-final-atrato_bf
snapshot-final-atrato_bf:
	mkdir -p $(SNAPSHOT_WORK)
	SNAPSHOT_DB=$(SNAPSHOT_FINAL_DB) SNAPSHOT_PARTITION_DB=$(SNAPSHOT_PARTITION_DB) \
	  SNAPSHOT_SHAPES=$(SNAPSHOT_WORK)/snapshot_final.shapes SNAPSHOT_LANE_PORTS="$(atrato_bf_LANE_PORTS)" \
	  openroad -no_init -exit $(FLOW_DIR)/common/snapshot.tcl > $(SNAPSHOT_WORK)/snapshot_final.log 2>&1
	klayout -zz -r $(FLOW_DIR)/common/snapshot.py -rd shapes=$(SNAPSHOT_WORK)/snapshot_final.shapes \
	  -rd png=$(SNAPSHOT_PNG) -rd title="atrato_bf routed, $(SNAPSHOT_RUN)" >> $(SNAPSHOT_WORK)/snapshot_final.log 2>&1
	grep '^snapshot:' $(SNAPSHOT_WORK)/snapshot_final.log

atrato_bf_VIEW_LIBS_slow = $(CELL_LIBS)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/lane_partition_slow.lib
atrato_bf_VIEW_LIBS_typ = $(CELL_LIBS)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/lane_partition_typ.lib
atrato_bf_VIEW_LIBS_fast = $(CELL_LIBS)_fast_1p32V_m40C.lib $(PARTITION_VIEWS)/lane_partition_fast.lib
atrato_bf_VIEW_LIBS_shift_slow = $(CELL_LIBS)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/lane_partition_shift_slow.lib
atrato_bf_VIEW_LIBS_shift_typ = $(CELL_LIBS)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/lane_partition_shift_typ.lib
atrato_bf_VIEW_LIBS_shift_fast = $(CELL_LIBS)_fast_1p32V_m40C.lib $(PARTITION_VIEWS)/lane_partition_shift_fast.lib
PARTITION_SHIFT_VIEW_FILES = $(addprefix $(PARTITION_VIEWS)/lane_partition_shift,_slow.lib _fast.lib _typ.lib)

.PHONY: views-atrato_bf
views-atrato_bf: final-atrato_bf
	$(STAGE) $(BUILD_DIR)/atrato_bf/views/atrato_bf.lef $(BUILD_DIR)/atrato_bf/final.odb $(PARTITION_VIEW_FILES) \
	  $(FLOW_DIR)/common/views.tcl $(PROJECT_DIR)/constraints/atrato_bf.func.sdc -- \
	  $(call write_views,$(BUILD_DIR)/atrato_bf/final.odb,$(BUILD_DIR)/atrato_bf/views,final,atrato_bf,func)
	$(STAGE) $(BUILD_DIR)/atrato_bf/views/atrato_bf_shift_typ.lib $(BUILD_DIR)/atrato_bf/final.odb $(PARTITION_SHIFT_VIEW_FILES) \
	  $(FLOW_DIR)/common/views.tcl $(PROJECT_DIR)/constraints/atrato_bf.shift.sdc -- \
	  $(call write_views,$(BUILD_DIR)/atrato_bf/final.odb,$(BUILD_DIR)/atrato_bf/views,final,atrato_bf,shift)
