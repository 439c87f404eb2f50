# The workload run of the locked testbench on the RTL, with a VCD of the
# design. TRACE_ROOT is a checkout whose rtl/, tb/, tests/cases/ and
# design.json are simulated, so that a release's RTL can be traced from an
# exported tree while the working tree moves on.
TRACE_ROOT ?= $(CURDIR)
TRACE_DIR ?= $(REPORT_OUT)/workload_trace
TRACE_JOBS ?= 3
TRACE_BIN = $(TRACE_DIR)/obj/V$(BENCH_TOP)
TRACE_VCD = $(TRACE_DIR)/workload.vcd
TRACE_DESIGN = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TRACE_ROOT)/design.json"))["files"]))')
TRACE_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(TRACE_ROOT)/design.json"))["clocks"][0]["period_ns"])')
TRACE_SOURCES = $(addprefix $(TRACE_ROOT)/,$(TRACE_DESIGN) $(BENCH_SOURCES)) $(wildcard $(TRACE_ROOT)/tb/cells/*.v)

.PHONY: workload-trace

# The dump is bound into the testbench from outside, because tb/ is locked.
$(TRACE_DIR)/workload_dump.sv:
	mkdir -p $(TRACE_DIR)
	printf '%s\n' 'module workload_dump;' '  string file;' '  initial' \
	  '    if ($$value$$plusargs("dump=%s", file)) begin' '      $$dumpfile(file);' \
	  '      $$dumpvars(0, atrato_tb.dut);' '    end' 'endmodule' '' \
	  'bind atrato_tb workload_dump dump ();' > $@

$(TRACE_BIN): $(TRACE_DIR)/workload_dump.sv $(TRACE_ROOT)/design.json $(TRACE_SOURCES)
	verilator --binary --timing --trace --trace-max-array 4096 --trace-max-width 4096 -j $(TRACE_JOBS) -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
		--top-module $(BENCH_TOP) -Mdir $(TRACE_DIR)/obj -o V$(BENCH_TOP) \
		$(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
		$(TRACE_SOURCES) $(TRACE_DIR)/workload_dump.sv > $(TRACE_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(TRACE_DIR)/build.log; exit 1; }

$(TRACE_VCD): $(TRACE_BIN)
	cd $(TRACE_ROOT) && $(abspath $(TRACE_BIN)) +test=workload +period_ns=$(TRACE_PERIOD_NS) \
		+dump=$(abspath $@).part > $(abspath $(TRACE_DIR))/workload.log 2>&1
	@verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $(TRACE_DIR)/workload.log | tail -n 1); \
	if [ "$$verdict" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" $(TRACE_DIR)/workload.log; then \
	  echo "workload run failed: $(TRACE_DIR)/workload.log"; exit 1; \
	fi
	mv $@.part $@

workload-trace: $(TRACE_VCD)
