# Chains left by the repair after global routing are cut to their first
# buffer and the repair runs once more, so that the stage always ends on a
# repair.
source $::env(BLOCK_DIR)/buffer_chains.tcl

global_route -start_incremental
set removed [::collapse_rebuffer_chains]
if {$removed} {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt

if {$removed} {
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains_repair.rpt
  puts "buffer chains: [llength [::rebuffer_chains]] chained rebuffers left by the last repair"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
