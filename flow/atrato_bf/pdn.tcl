# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps run east-west across the whole L and end at the block
# edges as its supply pins. The top's own cells reach them through their
# rails and TopMetal1 straps. The offset puts a strap of each net inside
# the 40 um channel between u_lane1 and u_lane0 (y 1,518.60 to 1,558.60
# um), about 2 um from each partition: with only one net's strap there,
# the grid builder adds a strap of the other net in the channel's middle,
# 4.78 um from the first over 2,648 um, which breaks the kit's TM2.bR (5
# um beside a line wider than 5 um over a run of more than 50 um).
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 19.8 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partition_grid -macro -cells lane_partition -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
