# The lane ports' buffers go beside their notch pins once the tree is built,
# and the margin windows around them open for the repair below. The scan
# ports' pin buffers of the lane chains, whose partition pins lie beside the
# lane pins, are then legalized already where the block without the windows
# put them: beside the windows, their long nets took repeaters straight
# across the partitions, which no row could hold.
source $::env(BLOCK_DIR)/notch_buffers.tcl
::notch::margin_rows
::notch::buffer_ports
::notch::open_windows

source $::env(BLOCK_DIR)/partition_clocks.tcl
::balance_partition_clocks
source $::env(COMMON_DIR)/post_cts.tcl
source $::env(BLOCK_DIR)/buffer_chains.tcl

# Chains that the repair left are taken out and the repair runs once more,
# so that the stage always ends on a repair.
if {[::remove_rebuffer_chains]} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  puts "buffer chains: [llength [::rebuffer_chains]] chained rebuffers left by the last repair"
  report_worst_slack -max
  report_worst_slack -min
}
