# Size the partition from the synthesized netlist before the floorplan is
# initialized. The core keeps the height to width ratio of the planned
# 1,800 x 760 um at the target utilization, and is never narrower than the
# two SRAMs of a strip plus the smallest corner column.
source $::env(COMMON_DIR)/area.tcl

set site_width 0.48
set row_height 3.78
set min_corner_column 220.0
set margin_x 4.8
set margin_y 3.78

set sram [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# area expected at sign-off
set logic_area [expr {([synthesized_logic_area] + [scan_twin_area_delta]) * $::env(REPAIR_GROWTH)}]
set macro_area [macro_area]
set core_area [expr {($logic_area + $macro_area) / $::env(CORE_UTILIZATION_TARGET)}]

set min_width [expr {2 * $sram_width + $::env(SRAM_GAP) + $min_corner_column}]
set core_width [expr {max($min_width, sqrt($core_area / $::env(CORE_ASPECT)))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
if {$core_height < 2 * $sram_height + 100.0} {
  error "core height $core_height um leaves no logic band between the SRAM strips"
}

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "partition size: corner columns %.1f um wide" [expr {$core_width - 2 * $sram_width - $::env(SRAM_GAP)}]]
puts [format "partition size: logic %.0f um2 (growth %.2f), macros %.0f um2, core %.2f x %.2f um, %.1f%% utilization" \
  $logic_area $::env(REPAIR_GROWTH) $macro_area $core_width $core_height \
  [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}]]
