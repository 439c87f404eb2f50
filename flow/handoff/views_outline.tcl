# Abstract of a level whose die is a polygon: the pins of write_abstract_lef
# with its obstructions redrawn on the die outline, and the outline itself
# as an OVERLAP shape.
#   OUTLINE_DB=final.odb OUTLINE_LEF_IN=abstract.lef OUTLINE_LEF=out.lef \
#   openroad -no_init -exit views_outline.tcl
proc fail {message} {
  puts "views_outline: $message"
  exit 1
}

read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set name [$block getName]
set dbu [$block getDbUnitsPerMicron]
if {[[[ord::get_db] getTech] findLayer OVERLAP] eq "NULL"} {
  fail "the technology has no OVERLAP layer"
}

# die outline without its closing point
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [list [$point x] [$point y]]
}
if {[lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}
set die [$block getDieArea]
set x_min [$die xMin]
set y_min [$die yMin]
set x_max [$die xMax]
set y_max [$die yMax]
if {$x_min != 0 || $y_min != 0} {
  fail "die origin is ($x_min, $y_min), not (0, 0)"
}

# The notch is the bounding-box corner that the outline leaves out, up to
# the one inner corner of the L.
if {[llength $outline] != 6} {
  fail "die outline of $name has [llength $outline] corners, not the 6 of an L"
}
set missing {}
foreach corner [list [list $x_min $y_min] [list $x_max $y_min] [list $x_max $y_max] [list $x_min $y_max]] {
  if {$corner ni $outline} {
    lappend missing $corner
  }
}
set inner {}
foreach point $outline {
  lassign $point x y
  if {$x != $x_min && $x != $x_max && $y != $y_min && $y != $y_max} {
    lappend inner $point
  }
}
if {[llength $missing] != 1 || [llength $inner] != 1} {
  fail "die outline of $name is not an L: $outline"
}
lassign [concat {*}$missing {*}$inner] corner_x corner_y inner_x inner_y
set notch [list [expr {min($corner_x, $inner_x)}] [expr {min($corner_y, $inner_y)}] \
  [expr {max($corner_x, $inner_x)}] [expr {max($corner_y, $inner_y)}]]
proc in_notch {x0 y0 x1 y1} {
  lassign $::notch notch_x0 notch_y0 notch_x1 notch_y1
  expr {$x0 < $notch_x1 && $x1 > $notch_x0 && $y0 < $notch_y1 && $y1 > $notch_y0}
}

# nothing placed or pinned over the notch
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail "instance [$inst getName] lies over the notch"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        fail "pin [$bterm getName] lies over the notch"
      }
    }
  }
}

proc microns {value} {
  return [string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] .]
}
set polygon [join [lmap point $outline {
  lassign $point x y
  list [microns $x] [microns $y]
}]]

# Obstructions of the abstract: one polygon a layer, on the layers that
# write_abstract_lef covered, so the notch stays free on every layer.
set input [open $::env(OUTLINE_LEF_IN)]
set lines [split [read $input] \n]
close $input
set start [lsearch -regexp $lines {^\s*OBS\s*$}]
set end [lsearch -start $start -regexp $lines {^\s*END\s*$}]
if {$start < 0 || $end < 0} {
  fail "$::env(OUTLINE_LEF_IN) has no obstruction section"
}
set size_line [lsearch -inline -regexp $lines {^\s*SIZE\s}]
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $size_line -> width height]
    || abs($width * $dbu - $x_max) > 1 || abs($height * $dbu - $y_max) > 1} {
  fail "size of the abstract ($size_line) is not the die's bounding box"
}
set layers {}
foreach line [lrange $lines $start $end] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer ne "OVERLAP"} {
    lappend layers $layer
  }
}
set obstructions [list "  OBS" "    LAYER OVERLAP ;" "      POLYGON $polygon ;"]
foreach layer $layers {
  lappend obstructions "    LAYER $layer ;" "      POLYGON $polygon ;"
}
lappend obstructions "  END"
set lines [lreplace $lines $start $end {*}$obstructions]

set output [open $::env(OUTLINE_LEF) w]
puts -nonewline $output [join $lines \n]
close $output
puts [format "views_outline: %s outline %s um, notch %s um, %d obstruction layers" \
  $name $polygon [join [lmap value $notch {microns $value}]] [llength $layers]]
