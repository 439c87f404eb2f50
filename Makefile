SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
VENV := build/venv
THREADS ?= 4

.PHONY: all ci cases cases-check model-test lock-check early check-floorplan signoff views clean

all: ci

include tb/bench.mk
-include flow/flow.mk
include tests/xcheck/xcheck.mk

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

lock-check:
	signoff run signoff/lane_partition.toml --only lock,design,bench --out build/signoff/ci_lane_partition
	signoff run signoff/atrato_bf.toml --only lock,design,bench --out build/signoff/ci_atrato_bf

ci: cases-check model-test lock-check

clean:
	rm -rf build/*
