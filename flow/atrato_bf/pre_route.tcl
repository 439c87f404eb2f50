# The top's logic is sparse and its channels carry the partitions' buses,
# so the global router keeps less of each layer back than in a partition.
# The horizontal layers keep nothing back: u_lane0's core-side nets leave
# the 40 um channel under it westwards, and with the partition 24 um taller
# than in release 1.1 the channel's mouth overflowed by 11 with 0.1 and
# 0.05 kept on Metal3 and Metal5.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0

source $::env(BLOCK_DIR)/partition_diodes.tcl

# The repair after the global route puts a long wire's buffers along its
# Steiner tree, which can cross a partition. Legalization then looks for a
# row within 500 sites and 100 rows; with run 45's partitions of 2,576 x
# 1,089 um two such buffers found none (DPL-0036) and the stage stopped.
# Over a partition the nearest rows lie in a channel up to half a partition
# away, so legalization may move a cell that far.
if {[info commands ::detailed_placement_within_reach] eq ""} {
  rename ::detailed_placement ::detailed_placement_within_reach
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement {1300 550}
    }
    ::detailed_placement_within_reach {*}$args
  }
}

