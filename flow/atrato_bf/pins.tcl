# Lanes enter on the two notch edges in lane order, each beside the lane
# pins of its partition: lanes 0 and 1 on the west notch edge from north to
# south, lanes 2 and 3 on the south notch edge from west to east. Every
# other port is on the long south edge along the corner region.
source $::env(COMMON_DIR)/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set channel $::env(PARTITION_CHANNEL)
set edge $::env(EDGE_CHANNEL)
set margin $::env(EDGE_MARGIN)
set partition [[ord::get_db] findMaster lane_partition]
set width [ord::dbu_to_microns [$partition getWidth]]
set height [ord::dbu_to_microns [$partition getHeight]]
set notch_x [expr {$edge + $width + $margin}]
set notch_y [expr {$edge + $height + $margin}]

# clock amid the code bits, as at the partition
proc lane_ports {lane} {
  set names {}
  foreach bit {0 1 2 3 4} {
    lappend names "rx${lane}_code\[$bit\]"
  }
  lappend names clk_rx$lane
  foreach bit {5 6 7 8 9} {
    lappend names "rx${lane}_code\[$bit\]"
  }
  lappend names rst_rx${lane}_n
  return [ports_matching $names]
}

# Horizontal pins on the west notch edge, on Metal3 and Metal5 alternately.
proc place_pin_column {names x y_start} {
  set y [expr {round($y_start / 0.42) * 0.42}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {1.0 0.2}
    set y [expr {$y - 0.42}]
    incr index
  }
}

# lane 0 in the north margin, lane 1 in the channel between u_lane1 and u_lane0
set lane0_top [expr {$die_height - $margin}]
place_pin_column [lane_ports 0] [expr {$notch_x - 0.5}] [expr {$die_height - 4.0}]
place_pin_column [lane_ports 1] [expr {$notch_x - 0.5}] [expr {$lane0_top - $height - 4.0}]

# lanes 2 and 3 above the lane pins of their partitions, near their east ends
set lane3_x [expr {$die_width - $margin - $width}]
set lane2_x [expr {$lane3_x - $channel - $width}]
proc place_notch_row {names x_end y} {
  set x [expr {round(($x_end - [llength $names] * 0.48) / 0.48) * 0.48}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.2 1.0}
    set x [expr {$x + 0.48}]
    incr index
  }
}
place_notch_row [lane_ports 2] [expr {$lane2_x + $width - 20.0}] [expr {$notch_y - 0.5}]
place_notch_row [lane_ports 3] [expr {$lane3_x + $width - 20.0}] [expr {$notch_y - 0.5}]

# Everything else is centred on the corner region, four tracks apart. On
# adjacent tracks the ports and their buffers crowded the region's middle.
set south_pins [ports_matching {beam_valid beam_ready beam_last beam_id* beam_sample* beam_data*
  ping_start rst_core_n reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*
  clk_reg rst_reg_n scan_en scan_mode scan_in* scan_out*}]
set pitch [expr {4 * $::pin_track}]
set x [expr {round(($edge + ($width - [llength $south_pins] * $pitch) / 2) / $pitch) * $pitch}]
set index 0
foreach name $south_pins {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + $pitch}]
  incr index
}

# The core clock enters at the corner region's east end, where the tree
# builder roots the partitions' branches, halfway along the arms. From the
# middle of the corner region its trunk ran 1.37 mm east before the first
# branch and then back.
set clock_x [expr {round(($edge + $width - 5.0) / $::pin_track) * $::pin_track}]
place_pin -pin_name clk_core -layer Metal4 -location [list $clock_x 0] -pin_size {0.2 1.0} -force_to_die_boundary

check_pins_placed
