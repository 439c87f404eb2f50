REPORTS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(abspath $(REPORTS_DIR)/../../build)
REPORT_OUT ?= $(BUILD_DIR)/reports
REPORT_THREADS ?= 3

# routed views of both levels as sign-off read them, with % for the corner
TOP_DB ?= $(BUILD_DIR)/atrato_bf/final.odb
TOP_NETLIST ?= $(BUILD_DIR)/atrato_bf/final_signoff.v
TOP_SPEF ?= $(BUILD_DIR)/atrato_bf/final_%.spef
PARTITION_DB ?= $(BUILD_DIR)/lane_partition/final.odb
PARTITION_NETLIST ?= $(BUILD_DIR)/lane_partition/final_signoff.v
PARTITION_SPEF ?= $(BUILD_DIR)/lane_partition/final_%.spef

REPORT_INPUTS = REPORT_THREADS=$(REPORT_THREADS) TOP_DB=$(TOP_DB) \
  TOP_NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(PARTITION_NETLIST) \
  TOP_SPEF=$(TOP_SPEF) PARTITION_SPEF=$(PARTITION_SPEF)

# One sta session for each mode and corner. Every session runs, and the
# target fails afterwards if any of them failed or could not run.
REPORT_SESSION = REPORT_THREADS=$(REPORT_THREADS) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
  TOP_NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(PARTITION_NETLIST) \
  TOP_SPEF=$(subst %,$$corner,$(TOP_SPEF)) PARTITION_SPEF=$(subst %,$$corner,$(PARTITION_SPEF))
REPORT_RESULT = tail -n 1 $$log; tail -n 1 $$log | grep -q 'PASS$$' || status=1

.PHONY: flat-timing clock-trees gray-table utilization reports-selftest

flat-timing:
	@mkdir -p $(REPORT_OUT); status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  log=$(REPORT_OUT)/flat_timing_$${mode}_$$corner.log; \
	  $(REPORT_SESSION) REPORT_FILE=$(REPORT_OUT)/flat_timing_$${mode}_$$corner.txt \
	    sta -no_init -exit $(REPORTS_DIR)/flat_timing.tcl > $$log 2>&1; \
	  printf "%s %s: " $$mode $$corner; $(REPORT_RESULT); \
	done; done; exit $$status

clock-trees:
	@mkdir -p $(REPORT_OUT); status=0; mode=func; \
	for corner in slow fast; do \
	  log=$(REPORT_OUT)/clock_trees_$$corner.log; \
	  $(REPORT_SESSION) REPORT_FILE=$(REPORT_OUT)/clock_trees_$$corner.txt \
	    sta -no_init -exit $(REPORTS_DIR)/clock_trees.tcl > $$log 2>&1; \
	  printf "%s: " $$corner; $(REPORT_RESULT); \
	done; exit $$status

# The partition's own numbers apply to every copy, and the flat sessions
# add each copy's clock arrival from the block's ports.
gray-table:
	@mkdir -p $(REPORT_OUT); status=0; mode=func; \
	for scope in partition flat; do for corner in slow fast; do \
	  log=$(REPORT_OUT)/gray_table_$${scope}_$$corner.log; \
	  $(REPORT_SESSION) GRAY_SCOPE=$$scope REPORT_FILE=$(REPORT_OUT)/gray_table_$${scope}_$$corner.txt \
	    sta -no_init -exit $(REPORTS_DIR)/gray_table.tcl > $$log 2>&1; \
	  printf "%s %s: " $$scope $$corner; $(REPORT_RESULT); \
	done; done; exit $$status

utilization:
	@mkdir -p $(REPORT_OUT); status=0; \
	for db in $(PARTITION_DB) $(TOP_DB); do \
	  log=$(REPORT_OUT)/utilization_$$(basename $$(dirname $$db)).log; \
	  UTILIZATION_DB=$$db REPORT_FILE=$${log%.log}.txt \
	    openroad -no_init -exit $(REPORTS_DIR)/utilization.tcl > $$log 2>&1; \
	  printf "%s: " $$db; $(REPORT_RESULT); \
	done; exit $$status

# The top's GDS holds the partitions' GDS, so the whole block is searched.
TOP_GDS ?= $(BUILD_DIR)/atrato_bf/final.gds

.PHONY: notch-check cell-classes gray-doc

notch-check:
	@mkdir -p $(REPORT_OUT); status=0; \
	log=$(REPORT_OUT)/notch_check.log; \
	NOTCH_GDS=$(TOP_GDS) NOTCH_TOP=atrato_bf REPORT_FILE=$(REPORT_OUT)/notch_check.txt \
	  klayout -b -r $(REPORTS_DIR)/notch_check.py > $$log 2>&1 || status=1; \
	printf "%s: " $(TOP_GDS); $(REPORT_RESULT); exit $$status

cell-classes:
	@mkdir -p $(REPORT_OUT); status=0; \
	for db in $(PARTITION_DB) $(TOP_DB); do \
	  log=$(REPORT_OUT)/cell_classes_$$(basename $$(dirname $$db)).log; \
	  CLASSES_DB=$$db REPORT_FILE=$${log%.log}.txt \
	    openroad -no_init -exit $(REPORTS_DIR)/cell_classes.tcl > $$log 2>&1 || status=1; \
	  printf "%s: " $$db; $(REPORT_RESULT); \
	done; exit $$status

# the Gray table of a run as a document, from the flat sessions of gray-table
GRAY_RUN ?= the working build
GRAY_DOC ?= $(REPORT_OUT)/gray_table.rst
gray-doc:
	python3 $(REPORTS_DIR)/gray_doc.py --reports $(REPORT_OUT) --run "$(GRAY_RUN)" --output $(GRAY_DOC)

reports-selftest:
	$(REPORT_INPUTS) $(REPORTS_DIR)/selftest.sh $(REPORT_OUT)/selftest

# Power of each level by unit and class, from sign-off's typical power
# session, with the register banks' load share from the RTL workload run.
# % stands for the level. The activity can be sign-off's Tcl file or a SAIF
# or VCD under BREAKDOWN_SCOPE_<level>.
include $(REPORTS_DIR)/workload_trace.mk
SIGNOFF_BUILD ?= $(BUILD_DIR)/signoff
BREAKDOWN_DB ?= $(BUILD_DIR)/%/final.odb
BREAKDOWN_SPEF ?= $(SIGNOFF_BUILD)/%/parasitics/typ_1p20V_25C.spef
BREAKDOWN_ACTIVITY ?= $(SIGNOFF_BUILD)/%/activity/activity.tcl
BREAKDOWN_SCOPE_lane_partition ?= atrato_tb/dut/u_lane0
BREAKDOWN_SCOPE_atrato_bf ?= atrato_tb/dut
BREAKDOWN_SDC ?= $(SIGNOFF_BUILD)/%/power/ports.sdc
BREAKDOWN_REFERENCE ?= $(SIGNOFF_BUILD)/%/power/instances.tsv
BREAKDOWN_MACROS ?= $(SIGNOFF_BUILD)/%/power/macro*.lib
BREAKDOWN_CELLS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
BREAKDOWN_RUN ?= the working build
BREAKDOWN_DOC ?= $(REPORT_OUT)/power_breakdown.rst

.PHONY: power-breakdown

# the run's name goes through the environment, so that quotes in it stay
power-breakdown: export BREAKDOWN_RUN := $(BREAKDOWN_RUN)
power-breakdown: $(TRACE_VCD)
	@mkdir -p $(REPORT_OUT); status=0; \
	scopes="lane_partition=$(BREAKDOWN_SCOPE_lane_partition) atrato_bf=$(BREAKDOWN_SCOPE_atrato_bf)"; \
	for level in lane_partition atrato_bf; do \
	  log=$(REPORT_OUT)/power_breakdown_$$level.log; \
	  macros="$$(ls $(subst %,$$level,$(BREAKDOWN_MACROS)) 2>/dev/null)"; \
	  REPORT_THREADS=$(REPORT_THREADS) BREAKDOWN_DB=$(subst %,$$level,$(BREAKDOWN_DB)) \
	    BREAKDOWN_SPEF=$(subst %,$$level,$(BREAKDOWN_SPEF)) \
	    BREAKDOWN_ACTIVITY=$(subst %,$$level,$(BREAKDOWN_ACTIVITY)) \
	    BREAKDOWN_SCOPE=$$(printf '%s\n' $$scopes | sed -n "s|^$$level=||p") \
	    BREAKDOWN_SDC=$(subst %,$$level,$(BREAKDOWN_SDC)) \
	    BREAKDOWN_REFERENCE=$(subst %,$$level,$(BREAKDOWN_REFERENCE)) \
	    BREAKDOWN_LIBS="$(BREAKDOWN_CELLS) $$macros" \
	    REPORT_FILE=$(REPORT_OUT)/power_breakdown_$$level.txt \
	    openroad -no_init -exit $(REPORTS_DIR)/power_breakdown.tcl > $$log 2>&1 || status=1; \
	  printf "%s: " $$level; $(REPORT_RESULT); \
	done; \
	[ $$status = 0 ] || exit 1; \
	python3 $(REPORTS_DIR)/power_breakdown.py --vcd $(TRACE_VCD) --reports $(REPORT_OUT) \
	  --liberty $(BREAKDOWN_CELLS) --run "$$BREAKDOWN_RUN" --output $(BREAKDOWN_DOC)

# Layout checks on each level's GDS that sign-off's run leaves out: the
# antenna ratios with the metal and gates inside macros and partitions
# (antenna_strict.py, over half an hour at the top), and the kit's main
# deck with its recommended rules and its maximal deck on the top metals
# over the whole die and on windows around the given points (layout_drc.py).
# The top's windows lie where its TopMetal2 fill and straps once broke the
# kit's rules.
LAYOUT_LEVELS = lane_partition atrato_bf
LAYOUT_GDS = $(BUILD_DIR)/$*/final.gds
LAYOUT_DRC_WINDOWS_lane_partition =
LAYOUT_DRC_WINDOWS_atrato_bf = 134.8,446.71 1785.8,1476.71 4478.38,455.73 164.4,452.24 164.4,1981.03 \
  2777.4,966.73 128.3,481.71 979.8,1961.03 1837.8,2529.03 155.8,1575.58 1390.18,1543.39

.PHONY: antenna-strict layout-drc layout-checks-selftest

antenna-strict: $(addprefix antenna-strict-,$(LAYOUT_LEVELS))
layout-drc: $(addprefix layout-drc-,$(LAYOUT_LEVELS))

antenna-strict-%:
	@mkdir -p $(REPORT_OUT); status=0; log=$(REPORT_OUT)/antenna_strict_$*.log; \
	ANTENNA_GDS=$(LAYOUT_GDS) ANTENNA_TOP=$* ANTENNA_OUT=$(REPORT_OUT)/antenna_strict_$* \
	  REPORT_FILE=$(REPORT_OUT)/antenna_strict_$*.txt \
	  python3 $(REPORTS_DIR)/antenna_strict.py > $$log 2>&1 || status=1; \
	printf "%s: " $(LAYOUT_GDS); $(REPORT_RESULT); exit $$status

layout-drc-%:
	@mkdir -p $(REPORT_OUT); status=0; log=$(REPORT_OUT)/layout_drc_$*.log; \
	DRC_GDS=$(LAYOUT_GDS) DRC_TOP=$* DRC_OUT=$(REPORT_OUT)/layout_drc_$* DRC_THREADS=$(REPORT_THREADS) \
	  DRC_WINDOWS="$(LAYOUT_DRC_WINDOWS_$*)" REPORT_FILE=$(REPORT_OUT)/layout_drc_$*.txt \
	  klayout -b -r $(REPORTS_DIR)/layout_drc.py > $$log 2>&1 || status=1; \
	printf "%s: " $(LAYOUT_GDS); $(REPORT_RESULT); exit $$status

# Each layout check must refuse a layout with the faults it looks for
# (layout_faults.py draws them), and refuse to run on a missing file.
layout-checks-selftest:
	@out=$(REPORT_OUT)/layout_selftest; rm -rf $$out; mkdir -p $$out; status=0; \
	klayout -b -r $(REPORTS_DIR)/layout_faults.py -rd out=$$out > $$out/faults.log 2>&1 || { cat $$out/faults.log; exit 1; }; \
	expect() { code=$$1; pattern=$$2; name=$$3; shift 3; "$$@" > $$out/$$name.log 2>&1; rc=$$?; \
	  if [ $$rc = $$code ] && grep -q -- "$$pattern" $$out/$$name.log; then echo "ok   $$name: exit $$rc, $$(grep -m1 -- "$$pattern" $$out/$$name.log)"; \
	  else echo "FAIL $$name: exit $$rc, expected $$code with '$$pattern' ($$out/$$name.log)"; status=1; fi; }; \
	expect 1 "250 on Metal1, against 200" antenna_ratio env ANTENNA_GDS=$$out/antenna_bad.gds ANTENNA_TOP=antenna_bad \
	  ANTENNA_OUT=$$out/antenna python3 $(REPORTS_DIR)/antenna_strict.py; \
	expect 2 "is missing" antenna_missing env ANTENNA_GDS=$$out/missing.gds ANTENNA_TOP=antenna_bad \
	  ANTENNA_OUT=$$out/antenna_missing python3 $(REPORTS_DIR)/antenna_strict.py; \
	expect 1 "top metals, main deck: TM2.bR 1" drc_topmetal env DRC_GDS=$$out/topmetal_bad.gds DRC_TOP=topmetal_bad \
	  DRC_OUT=$$out/drc_topmetal klayout -b -r $(REPORTS_DIR)/layout_drc.py; \
	for rule in main:TM2Fil.a1 main:TM2Fil.c maximal:TM2Fil.a; do \
	  found="top metals, $${rule%%:*} deck: $${rule#*:} 1"; \
	  expect 0 "$$found" drc_topmetal_$${rule#*:} grep "$$found" $$out/drc_topmetal.log; done; \
	expect 2 "has no cell" drc_wrong_top env DRC_GDS=$$out/topmetal_bad.gds DRC_TOP=atrato_bf \
	  DRC_OUT=$$out/drc_wrong_top klayout -b -r $(REPORTS_DIR)/layout_drc.py; \
	exit $$status
