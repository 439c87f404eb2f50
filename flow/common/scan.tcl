set ::scan_band_height 15.12

proc flop_output {inst} {
  return [[$inst findITerm Q] getNet]
}

# A synchronizer's first stage travels with the stage that it feeds, so no
# chain can end on it and its output drives only the next stage.
proc scan_units {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }

  set followers {}
  foreach inst $flops {
    if {![string match */stage1* [$inst getName]]} {
      continue
    }
    set next {}
    foreach load [[flop_output $inst] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] != 1} {
      error "[$inst getName] feeds [llength $next] flops, expected its second stage"
    }
    dict set followers $inst [lindex $next 0]
  }

  set seconds [dict values $followers]
  set units {}
  foreach inst $flops {
    if {$inst in $seconds} {
      continue
    }
    if {[dict exists $followers $inst]} {
      lappend units [list $inst [dict get $followers $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# serpentine walk over bands of rows, from the south-west corner
proc serpentine {units} {
  set band [ord::microns_to_dbu $::scan_band_height]
  set keyed {}
  foreach unit $units {
    set box [[lindex $unit 0] getBBox]
    set row [expr {[$box yMin] / $band}]
    set x [$box xMin]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan output ports come from the RTL tied low. The tie goes and the
# port moves onto the last flop's output net.
proc drive_port_from {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}

# chains is a list of {scan_in_port scan_out_port}; the domain's flops are
# cut into that many chains of nearly equal length
proc stitch_scan_chains {clock chains} {
  set units [serpentine [scan_units $clock]]
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set per_chain [expr {double($total) / [llength $chains]}]

  set index 0
  set count 0
  foreach chain $chains {
    lassign $chain scan_in scan_out
    incr index
    set previous [port_net $scan_in]
    set length 0
    while {[llength $units] && ($count < $index * $per_chain || $index == [llength $chains])} {
      set units [lassign $units unit]
      foreach inst $unit {
        [$inst findITerm SCD] connect $previous
        set previous [flop_output $inst]
        incr length
        incr count
      }
    }
    drive_port_from $scan_out $previous
    puts "scan chain $scan_in to $scan_out on $clock: $length flops"
  }
}
