# partition clock pins balanced again on the routed top's extracted wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_before.spef
}

source $::env(BLOCK_DIR)/clock_eco.tcl
source $::env(BLOCK_DIR)/port_nets.tcl
if {[::balance_partition_clocks_extracted]} {
  ::name_port_nets
  write_db $::env(RESULTS_DIR)/5_route.odb
}
