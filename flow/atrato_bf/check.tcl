# floorplan and scan targets of the block
result setting [expr {[config_value MAX_ROUTING_LAYER] eq "Metal5"}] \
  "MAX_ROUTING_LAYER [config_value MAX_ROUTING_LAYER], specification Metal5"
result setting [expr {[config_value PARTITION_CHANNEL] == 40 && [config_value EDGE_CHANNEL] == 120}] \
  "channels [config_value PARTITION_CHANNEL] um between partitions, [config_value EDGE_CHANNEL] um at the edges"

check_placed

set die [$block getDieArea]
set channel [ord::microns_to_dbu 40]
set edge [ord::microns_to_dbu 120]
set margin [ord::microns_to_dbu 20]

# The notch corner is the one point of the die outline inside its bounding box.
set outline [[$block getDieAreaPolygon] getPoints]
set notch {}
for {set index 0} {$index < [$outline size]} {incr index} {
  set point [$outline get $index]
  if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
    set notch [list [$point x] [$point y]]
  }
}
result outline [expr {[llength $notch] == 2}] "L-shaped die with the notch corner at [lmap value $notch {um $value}]"

set boxes {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $name]
  set ok [expr {$inst ne "NULL" && [[$inst getMaster] getName] eq "lane_partition"}]
  if {$ok} {
    set ok [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {LOCKED FIRM}}]
    dict set boxes $name [$inst getBBox]
  }
  result macro $ok "$name lane_partition R0 fixed"
}

proc gap {name measured expected} {
  result channel [expr {$measured == $expected}] [format "%s %.2f um, expected %.2f um" $name [um $measured] [um $expected]]
}

if {[dict size $boxes] == 4 && [llength $notch] == 2} {
  lassign $notch notch_x notch_y
  set lane0 [dict get $boxes u_lane0]
  set lane1 [dict get $boxes u_lane1]
  set lane2 [dict get $boxes u_lane2]
  set lane3 [dict get $boxes u_lane3]

  # channels between partitions
  gap "u_lane1 to u_lane0" [expr {[$lane0 yMin] - [$lane1 yMax]}] $channel
  gap "u_lane1 to u_lane2" [expr {[$lane2 xMin] - [$lane1 xMax]}] $channel
  gap "u_lane2 to u_lane3" [expr {[$lane3 xMin] - [$lane2 xMax]}] $channel

  # arm-end bus channels and margins
  gap "west channel at u_lane0" [expr {[$lane0 xMin] - [$die xMin]}] $edge
  gap "west channel at u_lane1" [expr {[$lane1 xMin] - [$die xMin]}] $edge
  gap "south channel at u_lane2" [expr {[$lane2 yMin] - [$die yMin]}] $edge
  gap "south channel at u_lane3" [expr {[$lane3 yMin] - [$die yMin]}] $edge
  gap "north margin" [expr {[$die yMax] - [$lane0 yMax]}] $margin
  gap "east margin" [expr {[$die xMax] - [$lane3 xMax]}] $margin
  gap "west notch margin" [expr {$notch_x - [$lane0 xMax]}] $margin
  gap "south notch margin" [expr {$notch_y - [$lane2 yMax]}] $margin

  # lanes on the notch edges in lane order, the rest along the corner region
  set count 0
  incr count [check_pins lane0 {rx0_code* clk_rx0 rst_rx0_n} [list vertical $notch_x] [$lane0 yMax] [$die yMax]]
  incr count [check_pins lane1 {rx1_code* clk_rx1 rst_rx1_n} [list vertical $notch_x] [$lane1 yMax] [$lane0 yMin]]
  incr count [check_pins lane2 {rx2_code* clk_rx2 rst_rx2_n} [list horizontal $notch_y] [$lane2 xMin] [$lane2 xMax]]
  incr count [check_pins lane3 {rx3_code* clk_rx3 rst_rx3_n} [list horizontal $notch_y] [$lane3 xMin] [$lane3 xMax]]
  incr count [check_pins south {beam_* ping_start clk_core rst_core_n reg_* clk_reg rst_reg_n scan_*} \
    [list horizontal [$die yMin]] [$lane1 xMin] [$lane1 xMax]]
  result pins [expr {$count == [signal_port_count]}] "$count of [signal_port_count] signal ports placed by rule"
}

check_layers [config_value MIN_ROUTING_LAYER] Metal5

# chains 0 to 15 run through the partitions, 16 to 19 through the top
set through 0
foreach lane {0 1 2 3} {
  foreach chain {0 1 2 3} {
    set port [expr {4 * $lane + $chain}]
    set inst [$block findInst u_lane$lane]
    if {$inst eq "NULL"} {
      continue
    }
    set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    if {[reaches_net $in_net [[$inst findITerm "scan_in\[$chain\]"] getNet]]
        && [reaches_net [[$inst findITerm "scan_out\[$chain\]"] getNet] $out_net]} {
      incr through
    }
  }
}
result chain [expr {$through == 16}] "$through of 16 partition chains reach their ports"
check_chains {{scan_in[16] scan_out[16] clk_reg} {scan_in[17] scan_out[17] clk_core}
  {scan_in[18] scan_out[18] clk_core} {scan_in[19] scan_out[19] clk_core}}
