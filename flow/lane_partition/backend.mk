include $(dir $(DESIGN_CONFIG))config.mk
include $(foreach step,$(BACKEND_STEPS),$(COMMON_DIR)/$(step).mk)

# clock tree: a lone register on a long trunk net gets a clock buffer of its
# own past this slew at the slow corner (flow/common/clock_repair.tcl)
export CLOCK_SINK_SLEW = 0.15
