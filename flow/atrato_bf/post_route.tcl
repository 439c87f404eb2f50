# chains left by the repair after global routing
source $::env(BLOCK_DIR)/buffer_chains.tcl

global_route -start_incremental
if {[::remove_rebuffer_chains]} {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
