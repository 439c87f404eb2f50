# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps run east-west across the whole L and end at the block
# edges as its supply pins. The top's own cells reach them through their
# rails and TopMetal1 straps.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 15.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partition_grid -macro -cells lane_partition -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
