# The block is an L around the PHY notch in the north-east. The vertical arm
# holds u_lane1 over the corner region and u_lane0 at its end, the
# horizontal arm u_lane2 beside the corner region and u_lane3 at its end.
# The west and south edge channels carry the arm-end buses, 40 um channels
# separate the partitions, and the other edges keep a small margin.
source $::env(COMMON_DIR)/area.tcl

set row_height 3.78
set margin_x 4.8
set margin_y 3.78
set channel $::env(PARTITION_CHANNEL)
set edge $::env(EDGE_CHANNEL)
set margin $::env(EDGE_MARGIN)

set partition [[ord::get_db] findMaster lane_partition]
set width [ord::dbu_to_microns [$partition getWidth]]
set height [ord::dbu_to_microns [$partition getHeight]]

# corner region under u_lane1, as wide as the arm, for the top's own logic
set logic_area [expr {([synthesized_logic_area] + [scan_twin_area_delta]) * $::env(REPAIR_GROWTH)}]
set corner_height [expr {ceil($logic_area / $::env(TOP_UTILIZATION_TARGET) / $width / $row_height) * $row_height}]

set die_width [expr {$edge + 3 * $width + 2 * $channel + $margin}]
set die_height [expr {$edge + $corner_height + 2 * $height + $channel + $margin}]
set notch_x [expr {$edge + $width + $margin}]
set notch_y [expr {$edge + $height + $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y \
  [expr {$die_width - $margin_x}] $margin_y \
  [expr {$die_width - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$die_height - $margin_y}] \
  $margin_x [expr {$die_height - $margin_y}]]

set box_area [expr {$die_width * $die_height}]
set notch_area [expr {($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "block size: %.2f x %.2f um, corner region %.2f x %.2f um for %.0f um2 of logic" \
  $die_width $die_height $width $corner_height $logic_area]
puts [format "block size: notch %.2f x %.2f um, %.1f%% of the bounding box" \
  [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] [expr {100.0 * $notch_area / $box_area}]]
