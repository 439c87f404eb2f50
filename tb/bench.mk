BENCH_DIR := build/bench
BENCH_TOP := atrato_tb
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_TESTS := workload skew reset_core reset_lane reset_reg reset_all lane_fault backpressure config dead_lane \
	lost_last_frame gain_ramp

BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_SOURCES := tb/lane_driver.sv tb/reg_host.sv tb/atrato_tb.sv
BENCH_CELLS ?= $(wildcard tb/cells/*.v)
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS = $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(BENCH_CELLS)

.PHONY: bench bench-build bench-one

$(BENCH_BIN): $(BENCH_SOURCES) design.json $(BENCH_RTL) $(BENCH_CELLS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) \
		$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

# The verdict is the last line ahead of the simulator's own closing lines.
bench: $(BENCH_BIN)
	@failed=0; \
	total=0; \
	for test in $(BENCH_TESTS); do \
		start=$$(date +%s%N); \
		$(BENCH_BIN) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		total=$$(( total + milliseconds )); \
		verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/$$test.log | tail -n 1); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $(BENCH_DIR)/$$test.log; then \
			result=pass; \
		else \
			result=FAIL; \
			failed=1; \
		fi; \
		printf "%-16s %s %6d ms  %s\n" $$test $$result $$milliseconds $(BENCH_DIR)/$$test.log; \
	done; \
	printf "%-16s      %6d ms\n" total $$total; \
	exit $$failed

bench-one: $(BENCH_BIN)
	@test -n "$(TEST)" || { echo "usage: make bench-one TEST=name [SEED=n]"; exit 2; }
	$(BENCH_BIN) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$(TEST).log 2>&1; \
		grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -n 20
	@grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/$(TEST).log | tail -n 1 | grep -qx "BENCH PASS"
