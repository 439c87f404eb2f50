# Rows keep 10 um from every partition, which leaves the pin escapes free
# and 20 um of rows for repeaters in each 40 um channel.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0

# The 20 um margins along the north and east edges hold no logic, and the
# supply straps can't reach row pieces that thin, so their rows go. The
# notch margins keep theirs for the lane ports' buffers: a row above u_lane0
# keeps only its piece in the west notch margin, and a row above u_lane3
# ends where u_lane3 does.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu 10.0]
set lane0 [[$block findInst u_lane0] getBBox]
set lane3 [[$block findInst u_lane3] getBBox]
set strip_x [expr {[$lane0 xMax] + $halo}]

proc trim_row {row x_min x_max} {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set x [expr {[$box xMin] + (max(0, $x_min - [$box xMin]) + $site_width - 1) / $site_width * $site_width}]
  set sites [expr {(min([$box xMax], $x_max) - $x) / $site_width}]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites <= 0} {
    return 0
  }
  odb::dbRow_create [ord::get_db_block] ${name}_notch $site $x $y $orient HORIZONTAL $sites $site_width
  return 1
}

set removed 0
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [$lane3 xMax] && [$box yMax] <= [$lane3 yMax] + $halo} {
    odb::dbRow_destroy $row
    incr removed
  } elseif {[$box yMin] >= [$lane0 yMax] && [$box xMin] < $strip_x} {
    if {[trim_row $row $strip_x [$box xMax]]} {
      incr trimmed
    } else {
      incr removed
    }
  } elseif {[$box yMin] >= [$lane3 yMax] && [$box xMax] > [$lane3 xMax]} {
    if {[trim_row $row [$box xMin] [$lane3 xMax]]} {
      incr trimmed
    } else {
      incr removed
    }
  }
}
puts "margin rows removed: $removed, trimmed to the notch margins: $trimmed"
