# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails join the TopMetal1 straps through via stacks. Metal5 stripes
# run east-west over the logic band, and the TopMetal1 straps, which are
# the partition's supply pins, run north-south over the whole block.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.6 -pitch 22.68 -offset 5.67
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 12.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM strips: Metal5 stripes across every bank meet its Metal4 VDD!,
# VDDARRAY! and VSS! pins. The 20 um pitch puts at least one pair over the
# VDD! pins, which cover only the lower 39 um of the bank.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
