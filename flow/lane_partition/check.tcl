# floorplan and scan targets of the partition
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set master [[ord::get_db] findMaster $sram]
set width [$master getWidth]
set height [$master getHeight]
set gap [ord::microns_to_dbu [config_value SRAM_GAP]]

# flow settings
result setting [expr {[config_value CORE_UTILIZATION_TARGET] == 0.53}] \
  "CORE_UTILIZATION_TARGET [config_value CORE_UTILIZATION_TARGET], specification 0.53"
result setting [expr {[config_value MAX_ROUTING_LAYER] eq "Metal5"}] \
  "MAX_ROUTING_LAYER [config_value MAX_ROUTING_LAYER], specification Metal5"

check_placed

# Tree buffers, hold repair and timing repair still come after placement,
# so a placed partition sits up to 10 points under the target.
if {$stage eq "final"} {
  check_utilization 53 51 55
} else {
  check_utilization 53 43 55
}

# raw history banks along the north edge from the west, pins facing south
set raw [macros_of $sram u_raw_history/*]
set ve [macros_of $sram u_ve_store/*]
result macros [expr {[llength $raw] == 2 && [llength $ve] == 2}] \
  "[llength $raw] raw history and [llength $ve] virtual element banks"
if {[llength $raw] == 2 && [llength $ve] == 2} {
  set north_y [expr {[$core yMax] - $height}]
  check_macro [lindex $raw 0] R0 [$core xMin] $north_y
  check_macro [lindex $raw 1] R0 [expr {[$core xMin] + $width + $gap}] $north_y
  check_macro [lindex $ve 1] MX [expr {[$core xMax] - $width}] [$core yMin]
  check_macro [lindex $ve 0] MX [expr {[$core xMax] - 2 * $width - $gap}] [$core yMin]

  foreach inst $raw {
    check_keepout $inst 5.0 15.0 south
  }
  foreach inst $ve {
    check_keepout $inst 5.0 15.0 north
  }

  # lane pins north-east, core pins around the south-west corner
  set die [$block getDieArea]
  set lane_count [check_pins lane {rx_code* clk_rx rst_rx_n scan_in[0] scan_out[0]} \
    [list horizontal [$die yMax]] [[[lindex $raw 1] getBBox] xMax] [$core xMax]]
  set core_count [check_pins core_inputs {clk_core rst_core_n cfg_* seq_* scan_en scan_mode
    scan_in[1] scan_in[2] scan_in[3]} \
    [list horizontal [$die yMin]] [$core xMin] [[[lindex $ve 0] getBBox] xMin]]
  incr core_count [check_pins core_outputs {part_* stat_* scan_out[1] scan_out[2] scan_out[3]} \
    [list vertical [$die xMin]] [$core yMin] [expr {[$core yMin] + [ord::microns_to_dbu 200.0]}]]
  set ports [signal_port_count]
  result pins [expr {$lane_count + $core_count == $ports}] \
    "$lane_count lane and $core_count core of $ports signal ports"
}

check_layers [config_value MIN_ROUTING_LAYER] Metal5

check_chains {{scan_in[0] scan_out[0] clk_rx} {scan_in[1] scan_out[1] clk_core}
  {scan_in[2] scan_out[2] clk_core} {scan_in[3] scan_out[3] clk_core}}
