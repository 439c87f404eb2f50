PDK_ROOT ?= /opt/pdk

XCHECK_DIR := build/xcheck
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_NETLIST ?= $(XCHECK_DIR)/atrato_bf_rtl.v
XCHECK_NAME = $(basename $(notdir $(XCHECK_NETLIST)))
XCHECK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
XCHECK_MODELS = $(XCHECK_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(XCHECK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(XCHECK_CELLS)/verilog/sg13g2_udp.v \
	$(XCHECK_CELLS)/verilog/sg13g2_stdcell.v

.PHONY: xcheck

# Icarus cannot parse the RTL, so Yosys flattens it into plain Verilog
# without optimization. The SRAM macro and the clock gate cell stay black
# boxes, so that the simulation uses their kit models.
$(XCHECK_DIR)/atrato_bf_rtl.v: design.json $(XCHECK_RTL)
	mkdir -p $(XCHECK_DIR)
	yosys -q -l $(XCHECK_DIR)/yosys.log -p " \
		read_verilog -lib -DFUNCTIONAL $(XCHECK_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v; \
		read_liberty -lib $(XCHECK_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
		read_slang --threads 4 --top atrato_bf $(XCHECK_RTL); \
		hierarchy -check -top atrato_bf; \
		proc; \
		bwmuxmap; \
		opt_clean; \
		write_verilog -noattr $@.tmp" > /dev/null \
		|| { tail -n 20 $(XCHECK_DIR)/yosys.log; exit 1; }
	mv $@.tmp $@

# one build per netlist, so that a change of XCHECK_NETLIST never reuses a stale simulation
$(XCHECK_DIR)/$(XCHECK_NAME).vvp: tests/xcheck/xcheck_tb.sv $(XCHECK_NETLIST) $(XCHECK_MODELS)
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $@ \
		tests/xcheck/xcheck_tb.sv $(XCHECK_NETLIST) $(XCHECK_MODELS) > $(XCHECK_DIR)/$(XCHECK_NAME).iverilog.log 2>&1 \
		|| { grep -v 'sorry: ifnone' $(XCHECK_DIR)/$(XCHECK_NAME).iverilog.log | tail -n 20; rm -f $@; exit 1; }

# The verdict needs a clean exit and the closing line with no failure.
xcheck: $(XCHECK_DIR)/$(XCHECK_NAME).vvp
	@status=0; \
	timeout 120 vvp -n $< > $(XCHECK_DIR)/$(XCHECK_NAME).log 2>&1 || status=$$?; \
	grep -e '^- FAIL' $(XCHECK_DIR)/$(XCHECK_NAME).log | head -n 20; \
	verdict=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(XCHECK_DIR)/$(XCHECK_NAME).log | tail -n 1); \
	echo "xcheck: $${verdict:-no closing line} (exit $$status, $(XCHECK_DIR)/$(XCHECK_NAME).log)"; \
	[ $$status -eq 0 ] && echo "$$verdict" | grep -qE '^[1-9][0-9]* passed, 0 failed$$'
