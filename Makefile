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
ci: cases-check model-test xcheck signoff-ci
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
	for check in scan-sim-lane_partition scan-sim-atrato_bf flat-timing clock-trees gray-table utilization notch-check xcheck; do \
	  $(MAKE) $$check || status=1; \
	done; exit $$status

# hand-off views of each level: GDS, LEF, Liberty per corner, netlist,
# SPEF per corner and SDC per mode
HANDOFF = build/views
views: views-lane_partition views-atrato_bf
	for level in lane_partition atrato_bf; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/final.gds build/$$level/final.v $(HANDOFF)/$$level/; \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/; \
	  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$$level.$$corner.spef; \
	  done; \
	done

clean:
	rm -rf build/*
