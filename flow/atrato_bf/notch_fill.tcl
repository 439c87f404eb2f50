# Metal fill covers the die's bounding box, and the notch belongs to the
# PHY cluster, so fill inside the notch is removed again.
set block [ord::get_db_block]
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
  error "notch_fill: the die outline has no notch corner"
}
lassign $notch notch_x notch_y

set removed 0
set kept 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if {[$rect xMax] > $notch_x && [$rect yMax] > $notch_y} {
    odb::dbFill_destroy $fill
    incr removed
  } else {
    incr kept
  }
}
puts "notch fill: $removed fill shapes removed from the notch, $kept kept"
