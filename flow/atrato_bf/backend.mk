include $(dir $(DESIGN_CONFIG))config.mk
include $(foreach step,$(BACKEND_STEPS),$(COMMON_DIR)/$(step).mk)

# routing: diodes where nets cross a partition's edge
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/partition_diodes.tcl
