# Pins of one edge sit on adjacent tracks and alternate between Metal2 and
# Metal4, so pins of one layer stand two tracks apart.
set ::pin_track 0.48

proc ports_matching {patterns} {
  set names {}
  set block [ord::get_db_block]
  foreach pattern $patterns {
    if {[$block findBTerm $pattern] ne "NULL"} {
      lappend names $pattern
      continue
    }
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_pin_row {names edge x_start} {
  set die [[ord::get_db_block] getDieArea]
  set y [ord::dbu_to_microns [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]]
  set x [expr {round($x_start / $::pin_track) * $::pin_track}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.2 1.0} \
      -force_to_die_boundary
    set x [expr {$x + $::pin_track}]
    incr index
  }
  return $x
}

# Pins of a west or east edge alternate between Metal3 and Metal5 on the
# 0.42 um horizontal tracks.
proc place_pin_column {names edge y_start} {
  set die [[ord::get_db_block] getDieArea]
  set x [ord::dbu_to_microns [expr {$edge eq "east" ? [$die xMax] : [$die xMin]}]]
  set pitch 0.42
  set y [expr {round($y_start / $pitch) * $pitch}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {1.0 0.2} \
      -force_to_die_boundary
    set y [expr {$y + $pitch}]
    incr index
  }
  return $y
}

proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![llength [$bterm getBPins]]} {
      error "port [$bterm getName] has no pin"
    }
  }
}
