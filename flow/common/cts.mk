# clock tree
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters
# stay at 8 sinks and the root is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export SKIP_REPORT_METRICS = 1
