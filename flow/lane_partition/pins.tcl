# Lane pins on the north edge over the lane column. The core-side pins
# wrap the south-west corner: outputs on the west edge, inputs on the south
# edge. All on the south edge, u_lane0's buses overflowed the 40 um channel
# that leads to them from the west edge channel.
source $::env(COMMON_DIR)/pins.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getWidth]]

# lane pins, clock amid the code bits so that both run side by side
set lane_pins [ports_matching {rx_code[0] rx_code[1] rx_code[2] rx_code[3] rx_code[4]
  clk_rx rx_code[5] rx_code[6] rx_code[7] rx_code[8] rx_code[9] rst_rx_n
  scan_in[0] scan_out[0]}]
set lane_start [expr {$core_right - 20.0 - [llength $lane_pins] * $::pin_track}]
place_pin_row $lane_pins north $lane_start

# core outputs, south to north
set core_bottom [ord::dbu_to_microns [$core yMin]]
set output_pins [ports_matching {part_valid part_beam* part_data* stat_*
  scan_out[1] scan_out[2] scan_out[3]}]
set output_end [place_pin_column $output_pins west [expr {$core_bottom + 10.0}]]

# core inputs, west to east
set core_pins [ports_matching {clk_core rst_core_n seq_* cfg_* scan_en scan_mode
  scan_in[1] scan_in[2] scan_in[3]}]
set core_end [place_pin_row $core_pins south [expr {$core_left + 10.0}]]

# the south SRAM strip starts at the east edge of the south-west column
set column_end [expr {$core_right - 2 * $sram_width - $::env(SRAM_GAP) - 5.0}]
if {$core_end > $column_end} {
  error [format "core pins end at %.2f um, past the south-west column at %.2f um" $core_end $column_end]
}
check_pins_placed
puts [format "lane pins from %.2f um, core inputs %.2f to %.2f um, core outputs up to %.2f um" \
  $lane_start [expr {$core_left + 10.0}] $core_end $output_end]
