# Pin order tables of atrato_bf, from a placed or routed database:
#   PIN_ORDER_DB=... PIN_ORDER_RUN=... PIN_ORDER_FILE=... openroad -no_init -exit pin_order.tcl
set problems {}
proc problem {text} {
  lappend ::problems $text
}

foreach name {PIN_ORDER_DB PIN_ORDER_RUN PIN_ORDER_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pin order: $name is not set"
    exit 2
  }
}
set db_file $::env(PIN_ORDER_DB)
if {![file isfile $db_file]} {
  puts "pin order: no database $db_file"
  exit 2
}
file delete -force $::env(PIN_ORDER_FILE)
read_db $db_file
set block [ord::get_db_block]
if {[$block getName] ne "atrato_bf"} {
  puts "pin order: $db_file holds [$block getName], not atrato_bf"
  exit 2
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# notch outline
# The notch corner is the one vertex of the L that lies inside the bounding
# box, and the bounding box's north-east corner must be outside the die.
set die [$block getDieArea]
set x_low [$die xMin]
set y_low [$die yMin]
set x_high [$die xMax]
set y_high [$die yMax]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
set north_east_found 0
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [$point getX]
  set y [$point getY]
  if {$x != $x_low && $x != $x_high && $y != $y_low && $y != $y_high} {
    lappend corners [list $x $y]
  }
  if {$x == $x_high && $y == $y_high} {
    set north_east_found 1
  }
}
set corners [lsort -unique $corners]
if {[llength $corners] != 1 || $north_east_found} {
  puts "pin order: the die is not an L with its notch in the north-east: inner corners {$corners}"
  exit 2
}
lassign [lindex $corners 0] notch_x notch_y
puts [format "pin order: die %.2f x %.2f um, notch corner at (%.2f, %.2f) um" \
  [um $x_high] [um $y_high] [um $notch_x] [um $notch_y]]

# Each edge is the line a pin shape must end on, on the die's side of it,
# and the span along it.
set edges [dict create \
  notch_west  [list x_high $notch_x $notch_y $y_high] \
  notch_south [list y_high $notch_y $notch_x $x_high] \
  south       [list y_low $y_low $x_low $x_high]]

proc edge_of {box} {
  foreach {name edge} $::edges {
    lassign $edge side line low high
    switch $side {
      x_high {set on [expr {[$box xMax] == $line && [$box yMin] >= $low && [$box yMax] <= $high}]}
      y_high {set on [expr {[$box yMax] == $line && [$box xMin] >= $low && [$box xMax] <= $high}]}
      y_low  {set on [expr {[$box yMin] == $line && [$box xMin] >= $low && [$box xMax] <= $high}]}
    }
    if {$on} {
      return $name
    }
  }
  return ""
}

proc is_lane_port {name} {
  return [regexp {^(rx[0-3]_code\[\d\]|clk_rx[0-3]|rst_rx[0-3]_n)$} $name]
}

# partition pin at the end of a port's net
# A cell with one signal input and one signal output (buffer, inverter,
# delay cell) is passed through. Antenna diodes are skipped. Anything else
# is reported as a load that the lane port must not have.
proc signal_terms {master direction} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      incr count
    }
  }
  return $count
}

proc trace {net} {
  set ends {}
  set through {}
  set others {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "lane_partition"} {
        lappend ends [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      } elseif {[signal_terms $master INPUT] == 1 && [signal_terms $master OUTPUT] == 1} {
        lappend through [$master getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend others [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [list $ends $through $others]
}

# The RTL joins lane N's ports to u_laneN's lane pins of the same name.
proc expected_end {port} {
  regexp {^(?:rx|clk_rx|rst_rx)([0-3])} $port -> lane
  set pin [regsub {^(rx|clk_rx|rst_rx)[0-3]} $port {\1}]
  return u_lane$lane/$pin
}

# ports
set rows [dict create notch_west {} notch_south {} south {}]
set lane_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set lane [is_lane_port $name]
  incr lane_count $lane

  set shapes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lappend shapes {*}[$bpin getBoxes]
  }
  if {![llength $shapes]} {
    problem "$name has no placed pin"
    continue
  }
  if {[llength $shapes] > 1} {
    problem "$name has [llength $shapes] pin shapes, one expected"
    continue
  }
  set box [lindex $shapes 0]
  set edge [edge_of $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set place [format "(%.2f, %.2f) um" [um $x] [um $y]]
  if {$lane && $edge ni {notch_west notch_south}} {
    problem "lane port $name at $place is on no notch edge"
    continue
  }
  if {!$lane && $edge ne "south"} {
    problem "$name at $place is not on the south edge"
    continue
  }

  set row [list $name $x $y [[$box getTechLayer] getName]]
  if {$lane} {
    lassign [trace [$bterm getNet]] ends through others
    if {![llength $ends]} {
      problem "$name reaches no partition pin"
      continue
    }
    if {[llength $ends] > 1 || [llength $others]} {
      problem "$name reaches [join [concat $ends $others] {, }], one partition pin expected"
      continue
    }
    if {[lindex $ends 0] ne [expected_end $name]} {
      problem "$name reaches [lindex $ends 0], not [expected_end $name]"
      continue
    }
    lappend row [lindex $ends 0] $through
  }
  dict lappend rows $edge $row
}
if {$lane_count != 48} {
  problem "$lane_count lane ports found, 48 expected"
}

# Every problem is listed before the script stops, and no table is
# written from a database that has one.
if {[llength $problems]} {
  foreach text $problems {
    puts "pin order: $text"
  }
  puts "PIN ORDER FAIL: [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}]"
  exit 1
}

# tables
# reStructuredText simple tables, each column as wide as its widest entry
proc simple_table {header body} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach line $body {
    set column 0
    foreach cell $line {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [lmap width $widths {string repeat = $width}]
  set text ""
  foreach line [list $rule $header $rule {*}$body $rule] {
    append text [string trimright [join [lmap cell $line width $widths {format %-*s $width $cell}] "  "]] \n
  }
  return $text
}

proc cell_list {masters} {
  if {![llength $masters]} {
    return "none"
  }
  return [join [lmap master $masters {string cat ``$master``}] ", "]
}

proc notch_table {rows position_index order} {
  set body {}
  set number 1
  foreach row [lsort -real -index $position_index -$order $rows] {
    lassign $row name x y layer end through
    set position [lindex $row $position_index]
    lappend body [list $number ``$name`` [format %.2f [um $position]] $layer ``$end`` [cell_list $through]]
    incr number
  }
  return $body
}

set text ".. generated by flow/handoff/pin_order.tcl (make pin-order), not edited by hand\n\n"
append text "Generated by ``flow/handoff/pin_order.tcl`` (``make pin-order``) from\n"
append text "``[file tail [file dirname $db_file]]/[file tail $db_file]`` of $::env(PIN_ORDER_RUN).\n"
append text "Coordinates are pin centres in um from the die's south-west corner.\n\n"

append text [format "West notch edge, x = %.2f um, from north to south:\n\n" [um $notch_x]]
append text [simple_table {"#" port "y (um)" layer "partition pin" "cells between"} \
  [notch_table [dict get $rows notch_west] 2 decreasing]]
append text \n
append text [format "South notch edge, y = %.2f um, from west to east:\n\n" [um $notch_y]]
append text [simple_table {"#" port "x (um)" layer "partition pin" "cells between"} \
  [notch_table [dict get $rows notch_south] 1 increasing]]
append text \n

set body {}
set number 1
foreach row [lsort -real -index 1 -increasing [dict get $rows south]] {
  lassign $row name x y layer
  lappend body [list $number ``$name`` [format %.2f [um $x]] $layer]
  incr number
}
append text [format "South edge, y = %.2f um, from west to east:\n\n" [um $y_low]]
append text [simple_table {"#" port "x (um)" layer} $body]

set out [open $::env(PIN_ORDER_FILE) w]
puts -nonewline $out $text
close $out
puts [format "PIN ORDER PASS: %d pins on the west notch edge, %d on the south notch edge, %d on the south edge" \
  [llength [dict get $rows notch_west]] [llength [dict get $rows notch_south]] [llength [dict get $rows south]]]
