# clock tree
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters
# stay at 8 sinks. The trunks are buffered every 300 um: on the placed
# partition a buffer every 100 um put the latest clock pin 3.87 ns behind
# the partition's pin, every 300 um 3.31 ns (slow corner, estimates).
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 45
export CTS_BUF_DISTANCE = 300
# Left to choose, the tree builder used sg13g2_buf_16 everywhere, and its
# internal power was two thirds of the partition's clock power. A leaf
# drives at most 8 clock pins, which sg13g2_buf_8 does within the slew
# limit: on the partition's placed netlist the tree's power at the typical
# corner fell from 42.1 to 25.9 mW and its spread from 0.80 to 0.70 ns.
# The top's CTS_ARGS replace this list, so its trunks keep their buffers.
export CTS_BUF_LIST = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON_DIR)/scan_finish.tcl
export BLOCK_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
# Routing took up to 0.09 ns of hold slack at the SRAM inputs, so hold is
# repaired with 0.15 ns to spare. Slew and capacitance keep 20% for the
# routed wires.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.0
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1
