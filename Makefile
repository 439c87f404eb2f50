SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
VENV := build/venv

.PHONY: all ci cases cases-check model-test signoff-ci early clean

all: ci

include tb/bench.mk
include flow/flow.mk
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk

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
	diff -r -x README.rst tests/cases build/cases-check

model-test: $(VENV)/ok
	$(VENV)/bin/python -m pytest -q model

SIGNOFF_CI = lock,design,bench,mutants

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

clean:
	rm -rf build/*
