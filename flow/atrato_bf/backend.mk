include $(dir $(DESIGN_CONFIG))config.mk
include $(foreach step,$(BACKEND_STEPS),$(COMMON_DIR)/$(step).mk)

# routing: diodes where nets cross a partition's edge
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/pre_route.tcl
# With run 45's larger partitions the global route ended its 30 extra
# iterations at an overflow of 1 that moved along the west mouth of the
# channel between u_lane1 and u_lane0 (x 115 to 122 um) from iteration 15
# on; the router gets 60.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose

# repair: chains of setup buffers taken out after each repair
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/post_route.tcl

# clock tree: each partition pin is a leaf of the tree of its own. Clustered
# four to a group, the pins were reached 1.7 ns apart. Buffered every 100 um,
# the trunk to u_lane0 took ten buffers and 2.90 ns at the slow corner, which
# with the partition's own 2.35 ns broke the 5.1 ns insertion limit.
# With the gated RTL a macro cluster size of 1 crashes the tree builder
# (signal 11 as it writes the clock nets). Clusters of 2 within 50 um keep
# every partition pin alone, since the pins lie millimetres apart.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 45 \
  -macro_clustering_size 2 -macro_clustering_max_diameter 50
