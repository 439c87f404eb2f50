# OpenROAD's repairs failed on the routed top:
# - with the design repair, millimetre arm nets were buffered on wire-load
#   estimates (EST-0027), and once rerouted setup fell from -0.26 to -3.34 ns
# - its timing repair, in the incremental global route, stopped on a net
#   with antenna diodes (RSZ-0074, "found route to 1 pins, expected 3"),
#   and crashed in the router's callbacks outside it
# The design repair is left out, and setup is repaired by cell swaps alone,
# timed on the extracted wires. The swaps aim at 0.15 ns of slack, the
# partition's ECO margin: with the capacitance scaled per corner as sign-off
# scales it, the partition's ECO of run 43 read +0.24 ns and its sign-off
# +0.237 ns. (Run 21's sign-off read 0.5 ns below the unscaled extraction,
# and the aim of 0.5 ns that followed resized 701 cells on run 43's top,
# whose 2,109 rerouted nets did not converge in detailed routing.)
rename repair_design ::repair_design_skipped
proc repair_design {args} {
  puts "eco: design repair left out at the top"
}
source $::env(BLOCK_DIR)/eco_sizing.tcl
rename repair_timing ::repair_timing_skipped
proc repair_timing {args} {
  ::size_setup_paths 0.15 6 0.08
}

# nets on ports renamed before the database is written
source $::env(BLOCK_DIR)/port_nets.tcl
rename write_db ::write_db_stock
proc write_db {args} {
  ::name_port_nets
  ::write_db_stock {*}$args
}

# repair buffers come out only where setup keeps 0.5 ns, so that few
# routed nets are joined
set ::eco_setup_margin 0.5

source $::env(COMMON_DIR)/eco.tcl
