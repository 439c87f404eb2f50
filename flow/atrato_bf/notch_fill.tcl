# Metal fill covers the die's bounding box, and the notch belongs to the
# PHY cluster, so fill inside the notch is removed again.
set block [ord::get_db_block]
set lane0 [[$block findInst u_lane0] getBBox]
set lane2 [[$block findInst u_lane2] getBBox]
set die [$block getDieArea]
set margin [ord::microns_to_dbu $::env(NOTCH_MARGIN)]
set notch_x [expr {[$lane0 xMax] + $margin}]
set notch_y [expr {[$lane2 yMax] + $margin}]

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
