# The top's logic is sparse and its channels carry the partitions' buses,
# so the global router keeps less of each layer back than in a partition.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

source $::env(BLOCK_DIR)/partition_diodes.tcl
