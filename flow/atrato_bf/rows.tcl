# Rows keep 10 um from every partition, which leaves the pin escapes free
# and 20 um of rows for repeaters in each 40 um channel.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0

# The 20 um margins along the north and east edges and the notch hold no
# logic, and the supply straps can't reach row pieces that thin, so their
# rows go. Rows stay in the corner region and the channels.
set block [ord::get_db_block]
set die [$block getDieArea]
set lane0 [[$block findInst u_lane0] getBBox]
set lane1 [[$block findInst u_lane1] getBBox]
set lane2 [[$block findInst u_lane2] getBBox]
set lane3 [[$block findInst u_lane3] getBBox]
set margins [list \
  [list [$die xMin] [$lane0 yMax] [$die xMax] [$die yMax]] \
  [list [$lane1 xMax] [$lane2 yMax] [$die xMax] [$die yMax]] \
  [list [$lane3 xMax] [$die yMin] [$die xMax] [$die yMax]]]

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach margin $margins {
    lassign $margin x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "margin rows removed: $removed"
