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
