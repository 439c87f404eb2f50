# No repair is made on the routed top yet, and the stage only refills,
# extracts and reports. Three repairs on the routed database failed:
# - with the design repair, millimetre arm nets were buffered on wire-load
#   estimates (EST-0027), and once rerouted setup fell from -0.26 to -3.34 ns
# - sizing alone, in the incremental global route, stopped on a net with
#   antenna diodes (RSZ-0074, "found route to 1 pins, expected 3"), with
#   the guides built again as well
# - sizing alone, outside it, crashed in the router's callbacks
rename repair_design ::repair_design_skipped
proc repair_design {args} {
  puts "eco: design repair left out at the top"
}
rename repair_timing ::repair_timing_skipped
proc repair_timing {args} {
  puts "eco: timing repair left out at the top"
}

# nets on ports renamed before the database is written
source $::env(BLOCK_DIR)/port_nets.tcl
rename write_db ::write_db_stock
proc write_db {args} {
  ::name_port_nets
  ::write_db_stock {*}$args
}

source $::env(COMMON_DIR)/eco.tcl
