# The lane logic and the elastic buffer are fenced in at the north-east
# corner, below the lane pins, so that both Gray pointer buses stay short.
# The placer honours a region only through a group. Port and repair buffers
# join no group and can't enter the fence, so a 15 um strip under the pins
# stays outside it for them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [ord::microns_to_dbu 300.0]
set height [ord::microns_to_dbu 250.0]
set strip [ord::microns_to_dbu 15.0]

set region [odb::dbRegion_create $block lane_corner]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - $width}] [expr {[$core yMax] - $strip - $height}] \
  [$core xMax] [expr {[$core yMax] - $strip}]
set group [odb::dbGroup_create $region lane_logic]

set members 0
foreach inst [$block getInsts] {
  foreach pattern {u_lane_rx/* u_elastic_buffer/* u_rx_reset/* u_locked_sync/* u_code_error_sync/*} {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {!$members} {
  error "no lane logic found for the lane corner"
}
puts "lane corner: $members cells"

# The core-side pins of the west and south edges meet at the south-west
# corner, where the port registers and the hold repair's delay cells of the
# ports gather. After run 45's tree step the corner's 60 x 60 um held cells
# at 82% of its area, and the incremental global route that follows the
# hold repair overflowed by one or two tracks in 13 gcells there (x 0 to 43
# um, y 21 to 50 um). No cell is placed within 40 x 47 um of the corner, so
# the pins' escapes keep their tracks.
set corner_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] \
  [expr {[$core xMin] + [ord::microns_to_dbu 40.0]}] [expr {[$core yMin] + [ord::microns_to_dbu 47.0]}]]
puts "pin corner: placement blockage [ord::dbu_to_microns [[$corner_blockage getBBox] getDX]] x [ord::dbu_to_microns [[$corner_blockage getBBox] getDY]] um"
