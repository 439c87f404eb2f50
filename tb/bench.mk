BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_TOP := atrato_tb
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_TESTS := workload skew reset_core reset_lane reset_reg reset_all lane_fault backpressure config dead_lane \
	lost_last_frame gain_ramp commit_early commit_unlocked commit_relock commit_skew lost_index start_in_frame code_error_reset start_timeout commit_reset

BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_SOURCES := tb/lane_driver.sv tb/reg_host.sv tb/atrato_tb.sv tb/partition_monitor.sv tb/trial_monitor.sv
BENCH_CELLS ?= $(wildcard tb/cells/*.v)
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS = $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(BENCH_CELLS)

.PHONY: bench bench-build bench-one

$(BENCH_BIN): $(BENCH_SOURCES) design.json $(BENCH_RTL) $(BENCH_CELLS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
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

# Gate-level run of one test. LEVEL=lane_partition puts the partition netlist
# into the RTL top, LEVEL=atrato_bf runs the top netlist with it.
LEVEL ?= atrato_bf
NETLIST_PARTITION ?= build/lane_partition/final.v
NETLIST_TOP ?= build/atrato_bf/final.v
NETLIST_DIR = $(BENCH_DIR)/netlist_$(LEVEL)
NETLIST_BIN = $(NETLIST_DIR)/obj/V$(BENCH_TOP)
NETLIST_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETLIST_CELLS := $(wildcard tb/cells/*.v)
NETLIST_DESIGN_lane_partition = $(filter-out rtl/lane_partition.sv,$(BENCH_RTL)) $(NETLIST_PARTITION)
NETLIST_DESIGN_atrato_bf = rtl/atrato_pkg.sv $(NETLIST_TOP) $(NETLIST_PARTITION)
NETLIST_DESIGN = $(NETLIST_DESIGN_$(LEVEL))

.PHONY: bench-netlist bench-netlist-build FORCE

# The kit's logic cells, without the cells that tb/cells/ models.
$(NETLIST_DIR)/sg13g2_logic.v: $(NETLIST_KIT)/sg13g2_stdcell.v $(NETLIST_CELLS)
	mkdir -p $(NETLIST_DIR)
	awk -v skip="$$(grep -ho '^module [a-z0-9_]*' $(NETLIST_CELLS) | cut -d' ' -f2 | tr '\n' ' ')" \
		'BEGIN { split(skip, names, " "); for (n in names) drop[names[n]] = 1 } \
		/^module / { name = $$2; sub(/\(.*/, "", name); dropping = (name in drop) } \
		!dropping { print } \
		/^endmodule/ { dropping = 0 }' $< > $@.tmp
	mv $@.tmp $@

# The simulation depends on the contents of its netlists, so that another
# netlist at the same path rebuilds it.
$(NETLIST_DIR)/inputs.md5: FORCE
	@test -n "$(NETLIST_DESIGN)" || { echo "LEVEL must be lane_partition or atrato_bf"; exit 2; }
	@mkdir -p $(NETLIST_DIR)
	@md5sum $(NETLIST_DESIGN) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(NETLIST_BIN): $(NETLIST_DIR)/inputs.md5 $(NETLIST_DIR)/sg13g2_logic.v $(BENCH_SOURCES) $(NETLIST_CELLS)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -DBENCH_NETLIST \
		--top-module $(BENCH_TOP) -Mdir $(NETLIST_DIR)/obj -o V$(BENCH_TOP) \
		$(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
		$(NETLIST_KIT)/sg13g2_udp.v $(NETLIST_DIR)/sg13g2_logic.v $(NETLIST_CELLS) $(NETLIST_DESIGN) $(BENCH_SOURCES) \
		> $(NETLIST_DIR)/build.log 2>&1 || { tail -n 30 $(NETLIST_DIR)/build.log; exit 1; }

bench-netlist-build: $(NETLIST_BIN)

bench-netlist: $(NETLIST_BIN)
	@test -n "$(TEST)" || { echo "usage: make bench-netlist TEST=name [LEVEL=lane_partition|atrato_bf] [SEED=n]"; exit 2; }
	@grep '\.v$$' $(NETLIST_DIR)/inputs.md5
	@start=$$(date +%s); \
	$(NETLIST_BIN) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(BENCH_PERIOD_NS) > $(NETLIST_DIR)/$(TEST).log 2>&1; \
	echo "$(LEVEL) $(TEST): $$(( $$(date +%s) - start )) s, $(NETLIST_DIR)/$(TEST).log"; \
	grep -v '^- ' $(NETLIST_DIR)/$(TEST).log | tail -n 12; \
	verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $(NETLIST_DIR)/$(TEST).log | tail -n 1); \
	[ "$$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $(NETLIST_DIR)/$(TEST).log
