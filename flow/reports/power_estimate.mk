# usage: make power-estimate LEVEL=lane_partition STAGE=cts [POWER_SOURCE=build] [POWER_SPEF=...]
POWER_REPORTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
STAGE ?= cts
POWER_SOURCE ?= build
POWER_OUT ?= build/power_estimate
POWER_DB ?= $(POWER_SOURCE)/$(LEVEL)/$(STAGE).odb
POWER_PARTITION_DB ?= $(POWER_SOURCE)/lane_partition/final.odb
POWER_PARTITION_LIB ?= $(POWER_SOURCE)/lane_partition/views/lane_partition_typ.lib
POWER_SPEF ?=
POWER_ACTIVITY ?=
POWER_TEST ?= workload
POWER_JOBS ?= 4
POWER_MINIMUM ?= 95
POWER_DIR = $(POWER_OUT)/$(LEVEL)_$(STAGE)
POWER_SIM = $(POWER_DIR)/sim
POWER_BIN = $(POWER_SIM)/obj/V$(BENCH_TOP)
POWER_SAIF = $(POWER_DIR)/$(POWER_TEST).saif
POWER_RESULT = $(POWER_DIR)/power_$(if $(POWER_SPEF),$(basename $(notdir $(POWER_SPEF))),estimated)$(if $(POWER_ACTIVITY),_reused).txt

# the partition netlist in the RTL top, or the top netlist with the
# partition's final netlist; the activity of one copy, or of the top alone
POWER_NETLISTS_lane_partition = $(POWER_DIR)/lane_partition.v
POWER_NETLISTS_atrato_bf = $(POWER_DIR)/atrato_bf.v $(POWER_DIR)/lane_partition.v
POWER_DESIGN_lane_partition = $(filter-out rtl/lane_partition.sv,$(BENCH_RTL)) $(POWER_DIR)/lane_partition.v
POWER_DESIGN_atrato_bf = rtl/atrato_pkg.sv $(POWER_DIR)/atrato_bf.v $(POWER_DIR)/lane_partition.v
POWER_SCOPE_lane_partition = $(BENCH_TOP)/dut/u_lane0
POWER_SCOPE_atrato_bf = $(BENCH_TOP)/dut
POWER_TRACE_lane_partition = tracing_on -scope "$(BENCH_TOP).dut.u_lane0*"
POWER_TRACE_atrato_bf = tracing_on -scope "$(BENCH_TOP).dut*"\ntracing_off -scope "$(BENCH_TOP).dut.u_lane*"
POWER_LIBS_lane_partition = $(CELL_LIBS)_typ_1p20V_25C.lib $(SRAM_LIBS)_typ_1p20V_25C.lib
POWER_LIBS_atrato_bf = $(CELL_LIBS)_typ_1p20V_25C.lib $(POWER_PARTITION_LIB)

.PHONY: power-estimate power-estimate-check

power-estimate-check:
	@case "$(LEVEL):$(STAGE)" in lane_partition:placed|lane_partition:cts|lane_partition:grt|lane_partition:final) ;; \
	  atrato_bf:placed|atrato_bf:cts|atrato_bf:grt|atrato_bf:final) ;; \
	  *) echo "power_estimate: LEVEL must be lane_partition or atrato_bf, STAGE placed, cts, grt or final"; \
	     echo "POWER ESTIMATE FAIL"; exit 1;; esac
	@for file in $(POWER_DB) $(POWER_SPEF) $(POWER_ACTIVITY) $(if $(filter atrato_bf,$(LEVEL)),$(POWER_PARTITION_DB) $(POWER_PARTITION_LIB)); do \
	  [ -s $$file ] || { echo "power_estimate: $$file is missing or empty"; echo "POWER ESTIMATE FAIL"; exit 1; }; \
	done

# netlists
$(POWER_DIR)/$(LEVEL).v: $(wildcard $(POWER_DB)) | power-estimate-check
	@mkdir -p $(POWER_DIR); start=$$(date +%s); \
	POWER_STEP=netlist POWER_LEVEL=$(LEVEL) POWER_DB=$(POWER_DB) POWER_NETLIST=$@.tmp \
	  openroad -no_init -exit $(POWER_REPORTS)/power_estimate.tcl > $(POWER_DIR)/netlist_$(LEVEL).log 2>&1; \
	status=$$?; grep '^power_estimate:' $(POWER_DIR)/netlist_$(LEVEL).log; \
	[ $$status = 0 ] && tail -n 1 $(POWER_DIR)/netlist_$(LEVEL).log | grep -qx 'POWER NETLIST PASS' \
	  || { echo "POWER ESTIMATE FAIL"; exit 1; }; \
	mv $@.tmp $@; echo "netlist $(LEVEL): $$(( $$(date +%s) - start )) s" | tee -a $(POWER_DIR)/times.txt

ifeq ($(LEVEL),atrato_bf)
$(POWER_DIR)/lane_partition.v: $(wildcard $(POWER_PARTITION_DB)) | power-estimate-check
	@mkdir -p $(POWER_DIR); \
	POWER_STEP=netlist POWER_LEVEL=lane_partition POWER_DB=$(POWER_PARTITION_DB) POWER_NETLIST=$@.tmp \
	  openroad -no_init -exit $(POWER_REPORTS)/power_estimate.tcl > $(POWER_DIR)/netlist_lane_partition.log 2>&1; \
	status=$$?; grep '^power_estimate:' $(POWER_DIR)/netlist_lane_partition.log; \
	[ $$status = 0 ] && tail -n 1 $(POWER_DIR)/netlist_lane_partition.log | grep -qx 'POWER NETLIST PASS' \
	  || { echo "POWER ESTIMATE FAIL"; exit 1; }; \
	mv $@.tmp $@
endif

# gate-level workload with tracing
# The testbench starts no trace of its own, so a bound module opens the
# SAIF, and a configuration file keeps tracing to the level's own pins.
# Verilator leaves out signals that begin with an underscore unless told,
# and most of a netlist's nets do.
$(POWER_BIN): $(POWER_NETLISTS_$(LEVEL)) $(BENCH_SOURCES) $(NETLIST_CELLS)
	@mkdir -p $(POWER_SIM); start=$$(date +%s); \
	$(MAKE) --no-print-directory BENCH_DIR=$(POWER_DIR)/kit LEVEL=$(LEVEL) $(POWER_DIR)/kit/netlist_$(LEVEL)/sg13g2_logic.v > /dev/null || exit 1; \
	printf '`verilator_config\ntracing_off -scope "$(BENCH_TOP)*"\n$(POWER_TRACE_$(LEVEL))\n' > $(POWER_SIM)/trace.vlt; \
	printf 'module power_trace;\n  string file = "activity.saif";\n\n  initial begin\n    void'"'"'($$value$$plusargs("saif=%%s", file));\n    $$dumpfile(file);\n    $$dumpvars;\n  end\nendmodule\n\nbind $(BENCH_TOP) power_trace u_power_trace();\n' \
	  > $(POWER_SIM)/power_trace.sv; \
	verilator --binary --timing -j $(POWER_JOBS) -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -DBENCH_NETLIST \
	  --trace-saif --trace-underscore --top-module $(BENCH_TOP) -Mdir $(POWER_SIM)/obj -o V$(BENCH_TOP) \
	  $(POWER_SIM)/trace.vlt \
	  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(NETLIST_KIT)/sg13g2_udp.v $(POWER_DIR)/kit/netlist_$(LEVEL)/sg13g2_logic.v $(NETLIST_CELLS) \
	  $(POWER_DESIGN_$(LEVEL)) $(BENCH_SOURCES) $(POWER_SIM)/power_trace.sv \
	  > $(POWER_SIM)/build.log 2>&1 || { tail -n 30 $(POWER_SIM)/build.log; echo "POWER ESTIMATE FAIL"; exit 1; }; \
	echo "compile $(LEVEL) $(STAGE): $$(( $$(date +%s) - start )) s" | tee -a $(POWER_DIR)/times.txt

# The SAIF is kept only from a run that passes.
$(POWER_SAIF): $(POWER_BIN)
	@rm -f $@ $@.tmp; start=$$(date +%s); log=$(POWER_DIR)/$(POWER_TEST).log; \
	$(POWER_BIN) +test=$(POWER_TEST) +period_ns=$(BENCH_PERIOD_NS) +saif=$(abspath $@).tmp > $$log 2>&1; \
	echo "simulation $(LEVEL) $(STAGE): $$(( $$(date +%s) - start )) s" | tee -a $(POWER_DIR)/times.txt; \
	grep -v '^- ' $$log | tail -n 4; \
	verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $$log && [ -s $@.tmp ]; then \
	  mv $@.tmp $@; \
	else \
	  rm -f $@.tmp; echo "power_estimate: $(POWER_TEST) did not pass on the $(STAGE) netlist, see $$log"; echo "POWER ESTIMATE FAIL"; exit 1; \
	fi

# power at the typical corner
# Placement estimates stand in for parasitics unless POWER_SPEF names an
# extracted file. POWER_ACTIVITY takes the SAIF of another stage's run of
# the same RTL instead of simulating this stage's netlist, for a quick look.
# Pins that the other netlist lacks count against the share.
power-estimate: power-estimate-check $(if $(POWER_ACTIVITY),,$(POWER_SAIF))
	@mkdir -p $(POWER_DIR); start=$$(date +%s); log=$(POWER_RESULT:.txt=.log); \
	POWER_STEP=power POWER_LEVEL=$(LEVEL) POWER_DB=$(POWER_DB) POWER_LIBS="$(POWER_LIBS_$(LEVEL))" \
	POWER_SDC=constraints/$(LEVEL).func.sdc POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(or $(POWER_ACTIVITY),$(POWER_SAIF)) \
	POWER_SCOPE=$(POWER_SCOPE_$(LEVEL)) POWER_MINIMUM=$(POWER_MINIMUM) POWER_THREADS=$(POWER_JOBS) \
	POWER_NESTED=$(POWER_RESULT:.txt=.saif) POWER_REPORT=$(POWER_RESULT) openroad -no_init -threads $(POWER_JOBS) -exit $(POWER_REPORTS)/power_estimate.tcl > $$log 2>&1; \
	status=$$?; \
	echo "power $(LEVEL) $(STAGE)$(if $(POWER_SPEF), with $(POWER_SPEF))$(if $(POWER_ACTIVITY), on $(POWER_ACTIVITY)): $$(( $$(date +%s) - start )) s" | tee -a $(POWER_DIR)/times.txt; \
	grep '^power_estimate:' $$log; tail -n 1 $$log; \
	[ $$status = 0 ] && tail -n 1 $$log | grep -qx 'POWER ESTIMATE PASS'
