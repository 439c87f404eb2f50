# Repair buffers on a long arm wire can be left over the notch or a thin
# margin, where no row lies within reach of the legalizer. Each such cell
# is dropped straight down into the south edge channel. The notch margins
# have rows, and cells there stay.
set block [ord::get_db_block]
set lane0 [[$block findInst u_lane0] getBBox]
set lane2 [[$block findInst u_lane2] getBBox]
set lane3 [[$block findInst u_lane3] getBBox]
set notch_margin [ord::microns_to_dbu $::env(NOTCH_MARGIN)]
set notch_x [expr {[$lane0 xMax] + $notch_margin}]
set notch_y [expr {[$lane2 yMax] + $notch_margin}]
set channel_y [ord::microns_to_dbu 50.0]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set north [expr {$y >= [$lane0 yMax] && $x < [$lane0 xMax]}]
  set east [expr {$x >= [$lane3 xMax] && $y < [$lane3 yMax]}]
  set notch [expr {$x >= $notch_x && $y >= $notch_y}]
  if {$north || $east || $notch} {
    $inst setLocation $x $channel_y
    incr moved
  }
}
puts "cells moved out of the notch and margins: $moved"
