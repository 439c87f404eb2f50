# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists and only then is timing repaired.
source $::env(COMMON_DIR)/tree.sdc
estimate_parasitics -placement

# clock drivers past the fanout limit, and lone registers on long trunks
source $::env(COMMON_DIR)/clock_repair.tcl
puts "clock repair: [split_clock_fanout 8] drivers split"
estimate_parasitics -placement
# Only the partition buffers single sinks. At the top the tree on the gated
# RTL left over 600 registers above 150 ps on placement estimates, which
# wants a better tree, not a buffer each.
if {[info exists ::env(CLOCK_SINK_SLEW)]} {
  puts "clock repair: [buffer_slow_clock_sinks $::env(CLOCK_SINK_SLEW) sg13g2_buf_8] sinks buffered"
}
global_connect
estimate_parasitics -placement

# the partition's gated branches are balanced against each other
if {[info exists ::env(CLOCK_BALANCE_WINDOW)]} {
  source $::env(COMMON_DIR)/clock_balance.tcl
  ::clock_balance::run $::env(CLOCK_BALANCE_NET) $::env(CLOCK_BALANCE_WINDOW)
  global_connect
  detailed_placement
  estimate_parasitics -placement
  ::clock_balance::walk [[ord::get_db_block] findNet $::env(CLOCK_BALANCE_NET)]
  ::clock_balance::summary "legalized"
}

repair_timing_helper
repair_clock_nets
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
