# Abstract of the partition for the top: one session a corner, because with
# several corners loaded the fast view gets the slow clock-to-output.
#   VIEW_DB=... VIEW_CORNER=slow|typ|fast VIEW_STAGE=placed|final VIEW_DIR=...
#   openroad -exit views.tcl
set corner $::env(VIEW_CORNER)
set libs [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}]
lassign [dict get $libs $corner] cells sram
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram.lib
read_db $::env(VIEW_DB)

# write_timing_model counts a port's driving cell into every arc, so the
# functional SDC is read with set_driving_cell turned off
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

# The routed partition is timed from its extracted parasitics and its
# built tree, the placed one from estimates with ideal clocks.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$::env(VIEW_STAGE) eq "final"} {
  read_spef [file rootname $::env(VIEW_DB)].spef
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name lane_partition_$corner $::env(VIEW_DIR)/lane_partition_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/lane_partition.lef
}
