# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists and only then is timing repaired.
source $::env(COMMON_DIR)/tree.sdc
estimate_parasitics -placement

# clock drivers past the fanout limit, and lone registers on long trunks
source $::env(COMMON_DIR)/clock_repair.tcl
puts "clock repair: [split_clock_fanout 8] drivers split"
estimate_parasitics -placement
puts "clock repair: [buffer_slow_clock_sinks 0.15 sg13g2_buf_8] sinks buffered"
global_connect
estimate_parasitics -placement

repair_timing_helper
repair_clock_nets
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
