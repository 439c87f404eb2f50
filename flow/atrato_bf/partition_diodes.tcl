# The partitions' abstract states no antenna areas, so the router can't
# protect a net that crosses a partition's edge. Each partition input gets
# a diode beside its pin, and each gate that a partition output drives
# gets one beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane_partition"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend places [list [$box xMin] [$box yMin]]
    } else {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
          set box [$gate getBBox]
          lappend places [list [$box xMin] [$box yMin]]
        }
      }
    }
    # the lane nets are held untouched against repair, not against a diode
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach place $places {
      set cell [odb::dbInst_create $block $diode partition_diode_$count]
      [$cell findITerm A] connect $net
      $cell setLocation {*}$place
      $cell setPlacementStatus PLACED
      incr count
    }
    $net setDoNotTouch $held
  }
}
puts "partition diodes: $count"

global_connect
detailed_placement
check_placement -verbose
