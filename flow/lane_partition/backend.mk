include $(dir $(DESIGN_CONFIG))config.mk
include $(foreach step,$(BACKEND_STEPS),$(COMMON_DIR)/$(step).mk)

# clock tree: a lone register on a long trunk net gets a clock buffer of its
# own past this slew at the slow corner (flow/common/clock_repair.tcl)
export CLOCK_SINK_SLEW = 0.15

# routing: antenna diodes at the SRAM inputs and at the gates of the
# partition's inputs, ahead of the global route
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/pre_route.tcl
