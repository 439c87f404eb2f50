# Antenna diodes that the router can't be trusted to add.
#
# The SRAM's views give its inputs a gate area, but not the metal inside
# the macro that joins each pin to its gates, which takes up to 41% of the
# antenna limit on its own; measured on the GDS with that metal, address
# nets into the SRAMs broke the limit while check_antennas passed. Each
# SRAM input gets a diode just outside the macro edge beside its pin.
#
# At the top each partition input carries the top's wire as well, which
# the partition's own check can't see: each gate that a partition input
# drives gets a diode beside it, so that the gate keeps a diode on the
# lowest metal that joins it, whatever the top routes to the pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  error "pre_route: no sg13g2_antennanp in the library"
}
set diode_height [$diode getHeight]
set count(sram) 0
set count(port) 0
set serial 0

proc add_diode {net x y} {
  upvar 1 block block diode diode serial serial
  set cell [odb::dbInst_create $block $diode partition_input_diode_$serial]
  [$cell findITerm A] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr serial
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF}} {
      continue
    }
    set pin [$iterm getBBox]
    # just outside the macro edge nearest the pin
    set x [$pin xMin]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - $diode_height}]
    } else {
      set y [$box yMax]
    }
    add_diode $net $x $y
    incr count(sram)
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach load [$net getITerms] {
    set gate [$load getInst]
    if {![$load isInputSignal] || [[$gate getMaster] isBlock]
        || [string match sg13g2_antenna* [[$gate getMaster] getName]]} {
      continue
    }
    set gate_box [$gate getBBox]
    add_diode $net [$gate_box xMin] [$gate_box yMin]
    incr count(port)
  }
  $net setDoNotTouch $held
}
puts "pre_route: $count(sram) diodes at SRAM inputs, $count(port) at gates of partition inputs"
if {$count(sram) == 0 || $count(port) == 0} {
  error "pre_route: no diode placed"
}

global_connect
detailed_placement
check_placement -verbose

# The diodes at the partition inputs' gates fill the south-west pin corner
# further: the first global route needs about 40 of its 60 extra
# iterations there, and the hold repair after it stopped with GRT-0232
# when its own incremental route of 13 new hold buffers in the corner found
# no room (a stop inside repair_timing, which a new route can't mend). At
# this step timing is repaired for setup only. Hold was repaired with 0.15
# ns to spare after the tree, the global route's estimates left at least
# 0.078 ns of it, and the ECO repairs hold on the routed and extracted
# partition, timed as sign-off times it, where the pin corner has the
# router's whole capacity.
if {[info commands ::repair_timing_both] eq ""} {
  rename ::repair_timing ::repair_timing_both
  proc ::repair_timing {args} {
    if {[lsearch -exact $args -setup] < 0 && [lsearch -exact $args -hold] < 0} {
      set args [linsert $args 0 -setup]
      puts "pre_route: repair_timing at the global route repairs setup only"
    }
    return [::repair_timing_both {*}$args]
  }
}
