source $::env(BLOCK_DIR)/partition_clocks.tcl
::balance_partition_clocks
source $::env(COMMON_DIR)/post_cts.tcl
source $::env(BLOCK_DIR)/buffer_chains.tcl

if {[::remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing_helper
  ::remove_rebuffer_chains
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}
