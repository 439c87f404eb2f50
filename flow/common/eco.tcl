# Repair on the routed database, timed with extracted parasitics at both
# corners, and with setup and hold margins of 0.15 and 0.08 ns. Only the
# nets of added, resized or moved cells lose their wires and are routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Sign-off scales the nominal extraction's capacitance by 1.12 at the slow
# corner and 0.88 at the fast one through the SPEF's C_UNIT, so each corner
# reads a copy scaled the same way. With the nominal file a register driving
# 128 fF read +0.18 ns here and -0.085 ns at sign-off.
proc ::read_corner_spef {spef} {
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set in [open $spef]
    set out [open [file rootname $spef]_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT [expr {$scale * [lindex $line 1]}] [lindex $line 2]"
      }
      puts $out $line
    }
    close $in
    close $out
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

# Parasitics of the routed layout come from a session of their own, because
# extraction alters the wires that the router then reads.
::read_corner_spef $::env(RESULTS_DIR)/5_eco_before.spef
report_worst_slack -max
report_worst_slack -min

# placement and connections before the repair
proc ::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [::net_pins $net]
  }
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Buffers that a repair left after the need for them went, timed on the
# extracted parasitics ahead of every repair. Setup keeps the margin of the
# level's own setup repair (::eco_setup_margin).
source $::env(COMMON_DIR)/unbuffer.tcl
set ::unbuffer_empty_nets {}
if {![info exists ::eco_setup_margin]} {
  set ::eco_setup_margin 0.15
}
::remove_spare_buffers $::env(REPORTS_DIR)/eco_unbuffer.rpt $::eco_setup_margin 0.15

# The footprint-bound repair left a buf_1 driving 430 um to an SRAM data
# input at 0.597 ns against the SRAM's 0.5952 ns. Drivers of macro inputs
# are sized up until the slow corner's slew keeps the same margin. This
# runs on the extracted parasitics, ahead of the repairs, which estimate
# them again.
proc ::macro_slew_limits {} {
  set limits [dict create]
  foreach path $::env(ADDITIONAL_SLOW_LIBS) {
    set cell ""
    set file [open $path]
    while {[gets $file line] >= 0} {
      regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell
      if {$cell ne "" && [regexp {max_transition\s*:\s*"?([0-9.]+)} $line -> value]} {
        if {![dict exists $limits $cell] || $value < [dict get $limits $cell]} {
          dict set limits $cell $value
        }
      }
    }
    close $file
  }
  return $limits
}

proc ::next_drive {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} {
    return NULL
  }
  foreach size {2 4 8 16} {
    if {$size > $drive && [[ord::get_db] findMaster ${family}_$size] ne "NULL"} {
      return ${family}_$size
    }
  }
  return NULL
}

set limits [::macro_slew_limits]
set macro_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [dict exists $limits $master]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      lappend macro_pins [list $pin [expr {[dict get $limits $master] * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]]
    }
  }
}
puts "eco: [llength $macro_pins] macro inputs held to their slew limits"
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach entry $macro_pins {
    lassign $entry pin limit
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set larger [::next_drive [[sta::sta_to_db_inst $cell] getMaster]]
      if {$larger ne "NULL"} {
        replace_cell [get_full_name $cell] $larger
        incr resized
      }
    }
  }
  puts "eco: $resized drivers of macro inputs sized up"
  if {!$resized} {
    break
  }
}

# The SRAM output registers sit behind a clock gate, and placement pulls
# them towards it, up to 264 um from their data pins, which then carried
# more than the pins' 64 fF. repair_design leaves those nets as they are, so
# a load that far gets a buffer at the pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$far > 150 * $dbu} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name macro_out_buf_$macro_buffers -net_name macro_out_net_$macro_buffers
      incr macro_buffers
    }
  }
}
puts "eco: $macro_buffers SRAM outputs with far loads buffered at the pin"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint

repair_timing -setup_margin 0.15 -hold_margin 0.08 -match_cell_footprint -verbose
detailed_placement

# wires of every net that a repair touched
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [::net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
# The incremental route has no congestion iterations of its own. In run 46
# the partition's south-west pin corner, which its first global route
# cleared only in its 42nd extra iteration, stopped the incremental route
# of 1,638 nets and 160 hold buffers (GRT-0232), though the partition's
# whole detailed route had just ended clean there. The incremental route
# may end with overflow, and the detailed router decides: the stage stops
# below if any violation is left.
global_route -end_incremental -allow_congestion
foreach net $::unbuffer_empty_nets {
  odb::dbNet_destroy $net
}

detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt
# Nets that the ECO joined can be long enough to break the antenna rules,
# so the routed ECO is repaired as the routing step repairs its own.
set antenna_rounds 0
# The repair's own incremental route may end with overflow as the ECO's
# did; without -allow_congestion it left guides that the detailed router
# refused (DRT-0352, run 46).
while {$antenna_rounds < 5 && [check_antennas]} {
  repair_antennas -allow_congestion
  detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt
  incr antenna_rounds
}
puts "eco: $antenna_rounds antenna repair rounds"
set routing_violations [detailed_route_num_drvs]
puts "eco: $routing_violations routing violations left"
if {$routing_violations != 0} {
  error "eco: the detailed route left $routing_violations violations ($::env(REPORTS_DIR)/5_eco_drc.rpt)"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

estimate_parasitics -global_routing
write_db $::env(RESULTS_DIR)/5_route_eco.odb

# slack after the repair, from a fresh extraction of the written database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_after.spef
::read_corner_spef $::env(RESULTS_DIR)/5_eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
