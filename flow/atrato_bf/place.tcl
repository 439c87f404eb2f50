# Lane code groups, lane clocks and lane resets run straight from the notch
# pins to their partitions, so that each clock keeps beside its data. They
# get no port buffer, and the margins they cross hold no rows for one.
set_dont_touch [get_nets {rx*_code* clk_rx* rst_rx*_n}]


# The top's own logic is fenced into the corner region between u_lane1 and
# the south edge channel. Left free, the placer drew the combiner's input
# registers out along the arms towards the far partitions, and the adds behind
# them then crossed millimetres of wire. The arm routes take the whole cycle
# from the partitions' holding registers to these input registers instead.
set block [ord::get_db_block]
set upper [[$block findInst u_lane1] getBBox]
set beside [[$block findInst u_lane2] getBBox]

set region [odb::dbRegion_create $block corner_logic]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$upper xMin] [$beside yMin] [$upper xMax] [$upper yMin]
set group [odb::dbGroup_create $region top_logic]

set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [string match input* $name] || [string match output* $name]} {
    continue
  }
  $group addInst $inst
  incr members
}
if {!$members} {
  error "no top logic found for the corner region"
}
puts "corner region: $members cells"
