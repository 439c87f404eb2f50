include $(dir $(DESIGN_CONFIG))config.mk
include $(foreach step,$(BACKEND_STEPS),$(COMMON_DIR)/$(step).mk)

# clock tree: a lone register on a long trunk net gets a clock buffer of its
# own past this slew at the slow corner (flow/common/clock_repair.tcl)
export CLOCK_SINK_SLEW = 0.15

# routing: antenna diodes at the SRAM inputs and at the gates of the
# partition's inputs, ahead of the global route
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/pre_route.tcl
# With the diodes at the partition inputs' gates (about 110 of them in the
# south-west pin corner, beside its placement blockage) the global route's
# 30 extra iterations took the overflow from 39 to 2, still falling, with
# every hot spot in the 72 x 57 um around the blockage; the router gets 60,
# as the top's does.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
