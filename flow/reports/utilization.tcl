# usage: UTILIZATION_DB=build/LEVEL/final.odb openroad -no_init -exit utilization.tcl

proc cannot_run {message} {
  puts "utilization: $message"
  puts "UTILIZATION CANNOT RUN"
  exit 2
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

if {![info exists ::env(UTILIZATION_DB)] || ![file isfile $::env(UTILIZATION_DB)]} {
  cannot_run "UTILIZATION_DB is not set or missing"
}
read_db $::env(UTILIZATION_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ni {lane_partition atrato_bf}} {
  cannot_run "no lane_partition or atrato_bf block in $::env(UTILIZATION_DB)"
}
set level [$block getName]
set failures {}

# core area, L-shaped at the top
set points [[$block getCoreAreaPolygon] getPoints]
set twice_area 0.0
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set next [$points get [expr {($index + 1) % [$points size]}]]
  set twice_area [expr {$twice_area + double([$point x]) * [$next y] - double([$next x]) * [$point y]}]
}
set core_area [expr {abs($twice_area) / 2.0 / [ord::microns_to_dbu 1] ** 2}]

# Rows are cut around every macro by its halo and, at the top, taken out of
# the empty margins, so their area is what standard cells can use.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}

# cells counted as flow/check_floorplan.tcl counts them
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macros [$inst getName] [$inst getBBox]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= 0 || $row_area <= 0 || $cell_area <= 0} {
  cannot_run "no core, rows or cells in $::env(UTILIZATION_DB)"
}

set text "Utilization of $level from $::env(UTILIZATION_DB)\n\n"
set columns "%-34s %14s %8s\n"
append text [format $columns "" "area (um2)" share]
append text [format $columns "core" [format %.0f $core_area] ""]
append text [format $columns "macros ([dict size $macros])" [format %.0f $macro_area] ""]
append text [format $columns "standard cells" [format %.0f $cell_area] ""]
append text [format $columns "rows outside macros and halos" [format %.0f $row_area] ""]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set density [expr {100.0 * $cell_area / $row_area}]
append text [format $columns "cells and macros over the core" "" [format %.1f%% $utilization]]
append text [format $columns "cells over the rows" "" [format %.1f%% $density]]

# The specification's 53% is held to the same band as the floorplan check's
# final stage.
if {$level eq "lane_partition"} {
  set met [expr {$utilization >= 51.0 && $utilization <= 55.0}]
  append text [format "\nutilization target 53%%, band 51 to 55%%: %s\n" [expr {$met ? "met" : "missed"}]]
  if {!$met} {
    lappend failures utilization
  }
}

# channels between the partitions and along the edges
if {$level eq "atrato_bf"} {
  set lanes {}
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    if {![dict exists $macros $name]} {
      cannot_run "no partition $name"
    }
    set box [dict get $macros $name]
    dict set lanes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $lanes u_lane0] lane0_x1 lane0_y1 lane0_x2 lane0_y2
  lassign [dict get $lanes u_lane1] lane1_x1 lane1_y1 lane1_x2 lane1_y2
  lassign [dict get $lanes u_lane2] lane2_x1 lane2_y1 lane2_x2 lane2_y2
  lassign [dict get $lanes u_lane3] lane3_x1 lane3_y1 lane3_x2 lane3_y2

  # the notch corner is the one point of the die outline inside its box
  set die [$block getDieArea]
  set outline [[$block getDieAreaPolygon] getPoints]
  set notch {}
  for {set index 0} {$index < [$outline size]} {incr index} {
    set point [$outline get $index]
    if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
      set notch [list [$point x] [$point y]]
    }
  }
  if {[llength $notch] != 2} {
    cannot_run "the die outline has no notch corner"
  }
  lassign $notch notch_x notch_y

  # A channel between partitions is held to 40 um both ways, because the
  # specification allows at most 40 and the track budget needs all 40.
  set channels [list \
    "u_lane1 to u_lane0" [expr {$lane0_y1 - $lane1_y2}] 40 40 \
    "u_lane1 to u_lane2" [expr {$lane2_x1 - $lane1_x2}] 40 40 \
    "u_lane2 to u_lane3" [expr {$lane3_x1 - $lane2_x2}] 40 40 \
    "west edge at u_lane0" [expr {$lane0_x1 - [$die xMin]}] 100 {} \
    "west edge at u_lane1" [expr {$lane1_x1 - [$die xMin]}] 100 {} \
    "south edge at u_lane2" [expr {$lane2_y1 - [$die yMin]}] 100 {} \
    "south edge at u_lane3" [expr {$lane3_y1 - [$die yMin]}] 100 {} \
    "north edge" [expr {[$die yMax] - $lane0_y2}] 20 {} \
    "east edge" [expr {[$die xMax] - $lane3_x2}] 20 {} \
    "notch west edge" [expr {$notch_x - $lane0_x2}] 20 {} \
    "notch south edge" [expr {$notch_y - $lane2_y2}] 20 {}]

  append text "\n"
  set columns "%-24s %10s %13s  %s\n"
  append text [format $columns channel "width (um)" "target" result]
  foreach {name width low high} $channels {
    set width [um $width]
    set met [expr {$width >= $low - 0.001 && ($high eq "" || $width <= $high + 0.001)}]
    if {!$met} {
      lappend failures $name
    }
    set target [expr {$high eq "" ? "at least $low" : "$low"}]
    append text [format $columns $name [format %.2f $width] $target [expr {$met ? "met" : "missed"}]]
  }
}

if {[llength $failures]} {
  append text "\nUTILIZATION FAIL: [join $failures {, }]\n"
} else {
  append text "\nUTILIZATION PASS\n"
}
puts -nonewline $text
if {[info exists ::env(REPORT_FILE)]} {
  set out [open $::env(REPORT_FILE) w]
  puts -nonewline $out $text
  close $out
}
exit [expr {[llength $failures] ? 1 : 0}]
