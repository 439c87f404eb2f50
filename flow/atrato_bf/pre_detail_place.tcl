# Repair buffers on a long arm wire can be left over the notch or a thin
# margin, where no row lies within reach of the legalizer. Each such cell
# is dropped straight down into the south edge channel.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_y [[[$block findInst u_lane2] getBBox] yMax]
set lane0_top [[[$block findInst u_lane0] getBBox] yMax]
set east [[[$block findInst u_lane3] getBBox] xMax]
set lane1_right [[[$block findInst u_lane1] getBBox] xMax]
set channel_y [ord::microns_to_dbu 50.0]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= $lane0_top || $x >= $east || ($x >= $lane1_right && $y >= $notch_y)} {
    $inst setLocation $x $channel_y
    incr moved
  }
}
puts "cells moved out of the notch and margins: $moved"
