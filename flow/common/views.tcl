# Timing view and abstract of a level, one session a corner, because with
# several corners loaded the fast view gets the slow clock-to-output.
#   VIEW_NAME=... VIEW_DB=... VIEW_CORNER=slow|typ|fast VIEW_LIBS="..."
#   VIEW_MODE=func|shift VIEW_STAGE=placed|final VIEW_SDC=... VIEW_DIR=...
#   openroad -exit views.tcl
set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# write_timing_model counts a port's driving cell into every arc, so the
# mode's SDC is read with set_driving_cell turned off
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

# A pin held by case analysis gets no arc, so scan_en has a check only in
# the shift views and the resets only in the functional ones.
if {$mode eq "func"} {
  set view ${name}_$corner
} else {
  set view ${name}_${mode}_$corner
}
write_timing_model -library_name $view $::env(VIEW_DIR)/$view.lib
if {$mode eq "func" && $corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
