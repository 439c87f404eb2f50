# Timing view and abstract of a level, one session a corner, because with
# several corners loaded the fast view gets the slow clock-to-output.
#   VIEW_NAME=... VIEW_DB=... VIEW_CORNER=slow|typ|fast VIEW_LIBS="..."
#   VIEW_STAGE=placed|final VIEW_SDC=... VIEW_DIR=... openroad -exit views.tcl
set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# write_timing_model counts a port's driving cell into every arc, so the
# functional SDC is read with set_driving_cell turned off
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

# The routed level is timed from its extracted parasitics and its built
# tree, the placed one from estimates with ideal clocks.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$::env(VIEW_STAGE) eq "final"} {
  read_spef [file rootname $::env(VIEW_DB)].spef
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
