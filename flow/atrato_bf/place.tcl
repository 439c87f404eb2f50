# Lane code groups, lane clocks and lane resets run straight from the notch
# pins to their partitions, so that each clock keeps beside its data. The
# code groups and resets get their port buffers once the tree is built
# (post_cts.tcl); until then repair keeps off these nets.
set_dont_touch [get_nets {rx*_code* clk_rx* rst_rx*_n}]


# The top's own logic is kept in the corner region between u_lane1 and the
# south edge channel. Left free, the placer drew the combiner's input
# registers out along the channels towards the far partitions, and the adds
# behind them then crossed millimetres of wire. The arm routes take the whole
# cycle from the partitions' holding registers to these input registers
# instead. An exclusive region with a group made global placement diverge
# (GPL-0305), so soft blockages cover everything above and east of the corner
# region: global placement keeps out of them, while repair buffers on the
# arm routes may still be placed there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set upper [[$block findInst u_lane1] getBBox]

odb::dbBlockage_create $block [$upper xMax] [$core yMin] [$core xMax] [$core yMax]
odb::dbBlockage_create $block [$core xMin] [$upper yMin] [$upper xMax] [$core yMax]
foreach blockage [$block getBlockages] {
  $blockage setSoft
}
puts "corner region: soft blockages above [ord::dbu_to_microns [$upper yMin]] um and east of [ord::dbu_to_microns [$upper xMax]] um"

# The notch and the thin margins hold no rows but those of the lane ports'
# buffers. Soft blockages let repair buffers drift there in global
# placement, out of the legalizer's reach, so those areas are blocked
# outright until the buffers are placed.
set die [$block getDieArea]
set lane0 [[$block findInst u_lane0] getBBox]
set lane2 [[$block findInst u_lane2] getBBox]
set lane3 [[$block findInst u_lane3] getBBox]
odb::dbBlockage_create $block [$die xMin] [$lane0 yMax] [$die xMax] [$die yMax]
odb::dbBlockage_create $block [$upper xMax] [$lane2 yMax] [$die xMax] [$die yMax]
odb::dbBlockage_create $block [$lane3 xMax] [$die yMin] [$die xMax] [$die yMax]
