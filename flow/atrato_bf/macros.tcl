# Partitions by name from the die outline, all R0 so that one abstract
# serves all four and their TopMetal1 straps run under the top's TopMetal2.
set block [ord::get_db_block]
set die [$block getDieArea]
set channel [ord::microns_to_dbu $::env(PARTITION_CHANNEL)]
set edge [ord::microns_to_dbu $::env(EDGE_CHANNEL)]
set margin [ord::microns_to_dbu $::env(EDGE_MARGIN)]
set master [[ord::get_db] findMaster lane_partition]
set width [$master getWidth]
set height [$master getHeight]

set lane0_y [expr {[$die yMax] - $margin - $height}]
set lane3_x [expr {[$die xMax] - $margin - $width}]
set origins [dict create \
  u_lane0 [list $edge $lane0_y] \
  u_lane1 [list $edge [expr {$lane0_y - $channel - $height}]] \
  u_lane2 [list [expr {$lane3_x - $channel - $width}] $edge] \
  u_lane3 [list $lane3_x $edge]]

dict for {name origin} $origins {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "lane_partition"} {
    error "no lane_partition instance $name"
  }
  $inst setOrient R0
  $inst setLocation {*}$origin
  $inst setPlacementStatus LOCKED
  puts [format "%s R0 at %.2f %.2f" $name {*}[lmap value $origin {ord::dbu_to_microns $value}]]
}
