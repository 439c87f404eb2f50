SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
VENV := build/venv

.PHONY: all ci cases cases-check model-test signoff-ci early signoff signoff-levels own-checks views clean

all: ci

include tb/bench.mk
include flow/flow.mk
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk
include flow/reports/reports.mk
include flow/reports/power_estimate.mk

$(VENV)/ok:
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install --quiet pytest numpy
	touch $@

cases:
	$(PYTHON) model/gen_cases.py

# the committed cases must be exactly what the generator writes
cases-check: $(VENV)/ok
	rm -rf build/cases-check
	$(VENV)/bin/python model/gen_cases.py --output build/cases-check
	diff -r -x README.rst -x notch tests/cases build/cases-check

model-test: $(VENV)/ok
	$(VENV)/bin/python -m pytest -q model

SIGNOFF_CI = lock,design,bench,mutants,coverage

signoff-ci:
	signoff run signoff/lane_partition.toml --only $(SIGNOFF_CI) --out build/signoff/ci_lane_partition
	signoff run signoff/atrato_bf.toml --only $(SIGNOFF_CI) --out build/signoff/ci_atrato_bf

# constraints and taps before routing: the placed partition, the synthesized top
early: place-lane_partition synth-atrato_bf
	signoff run signoff/lane_partition.toml --early build/lane_partition/placed.odb
	signoff run signoff/atrato_bf.toml --early build/atrato_bf/synth.v

# CI stops the partition at placement, so the top reads estimated views
ci: cases-check model-test bench xcheck signoff-ci layout-checks-selftest
	$(MAKE) PARTITION_STAGE=placed place-lane_partition check-floorplan-lane_partition early

# Both levels from the checkout to GDS, each level's whole sign-off, then
# the project's own checks on sign-off's netlists and parasitics. The flow's
# netlist leaves out the antenna diodes that sign-off extracts.
# A failed check does not stop the others; the target fails at the end.
# The partition's sign-off runs while the top is built.
signoff:
	$(MAKE) final-lane_partition views-lane_partition
	status=0; mkdir -p build/signoff; \
	{ signoff run signoff/lane_partition.toml > build/signoff/lane_partition.log 2>&1; \
	  echo $$? > build/signoff/lane_partition.rc; } & \
	$(MAKE) final-atrato_bf || status=1; \
	wait; cat build/signoff/lane_partition.log; \
	[ "$$(cat build/signoff/lane_partition.rc)" = 0 ] || status=1; \
	if [ -f build/atrato_bf/final.odb ]; then signoff run signoff/atrato_bf.toml || status=1; fi; \
	$(MAKE) own-checks || status=1; exit $$status

signoff-levels:
	status=0; \
	signoff run signoff/lane_partition.toml || status=1; \
	signoff run signoff/atrato_bf.toml || status=1; \
	exit $$status

own-checks:
	for level in lane_partition atrato_bf; do \
	  cp build/signoff/$$level/layout/final.v build/$$level/final_signoff.v; \
	  cp build/signoff/$$level/parasitics/slow_1p08V_125C.spef build/$$level/final_slow.spef; \
	  cp build/signoff/$$level/parasitics/fast_1p32V_m40C.spef build/$$level/final_fast.spef; \
	done
	status=0; \
	for check in scan-sim-lane_partition scan-sim-atrato_bf flat-timing clock-trees gray-table utilization notch-check xcheck \
	    antenna-strict-lane_partition antenna-strict-atrato_bf layout-drc-lane_partition layout-drc-atrato_bf; do \
	  $(MAKE) $$check || status=1; \
	done; exit $$status

# Hand-off views of each level: GDS, LEF, Liberty per mode and corner,
# netlist, SPEF per corner from the level's last sign-off run, and SDC per
# mode. The netlist keeps the antenna diodes, which the SPEF names, and the
# top's abstract is redrawn on its L outline. Every view is then read back.
HANDOFF = build/views
HANDOFF_BUILD = build
HANDOFF_SIGNOFF = $(HANDOFF_BUILD)/signoff
HANDOFF_LEVELS = lane_partition atrato_bf
HANDOFF_OUTLINE = atrato_bf
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
.PHONY: views-write views-check

views: views-lane_partition views-atrato_bf
	$(MAKE) views-write
	$(MAKE) views-check

views-write:
	set -e; for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(HANDOFF_BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  NETLIST_DB=$(HANDOFF_BUILD)/$$level/final.odb NETLIST=$(HANDOFF)/$$level/$$level.v \
	    openroad -no_init -exit flow/handoff/views_netlist.tcl > $(HANDOFF)/$$level/netlist.log 2>&1 \
	    || { tail -5 $(HANDOFF)/$$level/netlist.log; exit 1; }; \
	  for corner in slow typ fast; do \
	    cp $(HANDOFF_BUILD)/$$level/views/$${level}_$$corner.lib $(HANDOFF)/$$level/$${level}_func_$$corner.lib; \
	    cp $(HANDOFF_BUILD)/$$level/views/$${level}_shift_$$corner.lib $(HANDOFF)/$$level/; \
	  done; \
	  if [[ " $(HANDOFF_OUTLINE) " == *" $$level "* ]]; then \
	    OUTLINE_DB=$(HANDOFF_BUILD)/$$level/final.odb OUTLINE_LEF_IN=$(HANDOFF_BUILD)/$$level/views/$$level.lef \
	    OUTLINE_LEF=$(HANDOFF)/$$level/$$level.lef openroad -no_init -exit flow/handoff/views_outline.tcl \
	      > $(HANDOFF)/$$level/outline.log 2>&1 || { tail -5 $(HANDOFF)/$$level/outline.log; exit 1; }; \
	    grep '^views_outline:' $(HANDOFF)/$$level/outline.log; \
	  else \
	    cp $(HANDOFF_BUILD)/$$level/views/$$level.lef $(HANDOFF)/$$level/; \
	  fi; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SIGNOFF)/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$$level.$$corner.spef; \
	  done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/; \
	done

# read-back of each level's views, recorded in its readback.txt
views-check:
	status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory views-check-$$level || status=1; \
	done; \
	cat $(HANDOFF)/*/readback.txt > $(HANDOFF)/readback.txt; exit $$status

HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_LEFS = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef
HANDOFF_LEFS_lane_partition = $(HANDOFF_LEFS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
HANDOFF_LEFS_atrato_bf = $(HANDOFF_LEFS) $(HANDOFF)/lane_partition/lane_partition.lef
HANDOFF_NOTCH_PINS_atrato_bf = rx*_code* clk_rx* rst_rx*_n
HANDOFF_SUPPLY_PINS = VDD VSS
HANDOFF_LIBS_lane_partition_slow = $(lane_partition_VIEW_LIBS_slow)
HANDOFF_LIBS_lane_partition_typ = $(lane_partition_VIEW_LIBS_typ)
HANDOFF_LIBS_lane_partition_fast = $(lane_partition_VIEW_LIBS_fast)
# The top links against the hand-off partition of the mode read back, not
# the flow's copy. mode is the shell loop's variable in views-check-%.
HANDOFF_LIBS_atrato_bf_slow = $(CELL_LIBS)_slow_1p08V_125C.lib $(HANDOFF)/lane_partition/lane_partition_$${mode}_slow.lib
HANDOFF_LIBS_atrato_bf_typ = $(CELL_LIBS)_typ_1p20V_25C.lib $(HANDOFF)/lane_partition/lane_partition_$${mode}_typ.lib
HANDOFF_LIBS_atrato_bf_fast = $(CELL_LIBS)_fast_1p32V_m40C.lib $(HANDOFF)/lane_partition/lane_partition_$${mode}_fast.lib

views-check-%:
	status=0; views=$(HANDOFF)/$*; mkdir -p $$views; rm -f $$views/readback*; \
	READBACK_LEVEL=$* READBACK_DIR=$$views READBACK_LEFS="$(HANDOFF_LEFS_$*)" READBACK_NOTCH_PINS="$(HANDOFF_NOTCH_PINS_$*)" \
	  openroad -no_init -exit flow/handoff/readback.tcl > $$views/readback_openroad.log 2>&1 || status=1; \
	for mode in func shift; do \
	  READBACK_LEVEL=$* READBACK_DIR=$$views READBACK_MODE=$$mode READBACK_SUPPLY_PINS="$(HANDOFF_SUPPLY_PINS)" \
	  READBACK_LIBS_slow="$(HANDOFF_LIBS_$*_slow)" \
	  READBACK_LIBS_typ="$(HANDOFF_LIBS_$*_typ)" READBACK_LIBS_fast="$(HANDOFF_LIBS_$*_fast)" \
	    sta -no_init -exit flow/handoff/readback_sta.tcl > $$views/readback_sta_$$mode.log 2>&1 || status=1; \
	done; \
	klayout -zz -r flow/handoff/readback_gds.py -rd level=$* -rd views=$$views > $$views/readback_gds.log 2>&1 || status=1; \
	grep -h '^readback:' $$views/readback_*.log > $$views/readback.txt || true; \
	cat $$views/readback.txt; \
	if [[ $$status != 0 ]]; then echo "readback of $* FAILED, see $$views/readback_*.log"; fi; \
	exit $$status

# notch and south-edge pin order of the top, copied into the integration notes
PIN_ORDER_DB ?= build/atrato_bf/final.odb
PIN_ORDER_RUN ?= the build of commit $(shell git rev-parse --short HEAD)
.PHONY: pin-order
pin-order:
	mkdir -p $(HANDOFF)/atrato_bf
	PIN_ORDER_DB=$(PIN_ORDER_DB) PIN_ORDER_RUN="$(PIN_ORDER_RUN)" PIN_ORDER_FILE=$(HANDOFF)/atrato_bf/pin_order.rst \
	  openroad -no_init -exit flow/handoff/pin_order.tcl

clean:
	rm -rf build/*
