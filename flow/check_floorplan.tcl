# Holds a placed level to its floorplan and scan targets.
#   LEVEL=lane_partition CHECK_DB=build/lane_partition/placed.odb \
#     openroad -no_init -exit flow/check_floorplan.tcl
# CHECK_DB may also be a DEF, read with the kit's LEFs and LEVEL's views.
# CHECK_STAGE is placed (default) or final and sets the utilization band.
# The last line is CHECK PASS or CHECK FAIL, and a failure exits with 1.

set level $::env(LEVEL)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set flow_dir [file dirname [file normalize [info script]]]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "CHECK FAIL ($failures)"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc config_value {name} {
  global flow_dir level
  set file [open $flow_dir/$level/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name = (.*)\$" $text -> value]} {
    error "$name is not set in $level/config.mk"
  }
  return [string trim $value]
}

# design
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[string match *.def $::env(CHECK_DB)]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
  if {$level eq "atrato_bf"} {
    read_lef $::env(PARTITION_LEF)
  }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "no $level block in $::env(CHECK_DB)"
  puts "CHECK FAIL (1)"
  exit 1
}
set core [$block getCoreArea]

proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc std_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# every instance placed, no macro off the core
proc check_placed {} {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  result placement [expr {$unplaced == 0}] "$unplaced unplaced instances"
}

# standard cells and macros over the core area
proc check_utilization {target low high} {
  set core [[ord::get_db_block] getCoreArea]
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
  set percent [expr {100.0 * $used / $area}]
  result utilization [expr {$percent >= $low && $percent <= $high}] \
    [format "%.1f%% of %.0f um2, band %.0f to %.0f%% at this stage, %.0f%% at sign-off" $percent $area $low $high $target]
}

# no standard cell inside a macro's keep-out
proc check_keepout {inst side pin_side pin_edge} {
  set box [$inst getBBox]
  set side_dbu [ord::microns_to_dbu $side]
  set pin_dbu [ord::microns_to_dbu $pin_side]
  set x1 [expr {[$box xMin] - $side_dbu}]
  set x2 [expr {[$box xMax] + $side_dbu}]
  set y1 [expr {[$box yMin] - ($pin_edge eq "south" ? $pin_dbu : $side_dbu)}]
  set y2 [expr {[$box yMax] + ($pin_edge eq "north" ? $pin_dbu : $side_dbu)}]
  set inside 0
  foreach cell [std_cells] {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
      incr inside
    }
  }
  result "keep-out" [expr {$inside == 0}] \
    [format "%d cells within %.0f um (pin edge %.0f um) of %s" $inside $side $pin_side [$inst getName]]
}

proc check_macro {inst orient x y} {
  set box [$inst getBBox]
  set ok [expr {[$inst getOrient] eq $orient && [$box xMin] == $x && [$box yMin] == $y
    && [$inst getPlacementStatus] in {LOCKED FIRM COVER}}]
  result macro $ok [format "%s %s at %.2f %.2f, expected %s at %.2f %.2f" [$inst getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $orient [um $x] [um $y]]
}

# Port groups on one edge and within a span along it. An edge is
# "horizontal Y" or "vertical X", and every pin shape must touch that line.
proc check_pins {name patterns edge low high} {
  lassign $edge direction line
  set bad {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[$bterm getName] eq $pattern || [string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    if {![llength [$bterm getBPins]]} {
      lappend bad [$bterm getName]
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {$direction eq "horizontal"} {
          set touches [expr {[$shape yMin] <= $line && [$shape yMax] >= $line}]
          set along [expr {([$shape xMin] + [$shape xMax]) / 2}]
        } else {
          set touches [expr {[$shape xMin] <= $line && [$shape xMax] >= $line}]
          set along [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
        if {!$touches || $along < $low || $along > $high} {
          lappend bad [$bterm getName]
        }
      }
    }
  }
  result pins [expr {$count > 0 && ![llength $bad]}] \
    [format "%s: %d ports on the %s edge at %.2f within %.1f to %.1f um%s" $name $count $direction \
      [um $line] [um $low] [um $high] [expr {[llength $bad] ? ", misplaced: [lrange $bad 0 5]" : ""}]]
  return $count
}

proc signal_port_count {} {
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  return $ports
}

# signal routing and pins between the flow's layers
proc check_layers {low high} {
  set tech [[ord::get_db] getTech]
  set low_level [[$tech findLayer $low] getRoutingLevel]
  set high_level [[$tech findLayer $high] getRoutingLevel]
  set bad {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level < $low_level || $level > $high_level} {
          lappend bad [$bterm getName]
        }
      }
    }
  }
  set wires 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [odb::getWireShapes [$net getWire]] {
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $high_level} {
        incr wires
      }
    }
  }
  set block [ord::get_db_block]
  set max_layer [$block getMaxRoutingLayer]
  set setting_ok [expr {$max_layer <= 0 || $max_layer == $high_level}]
  result layers [expr {![llength $bad] && !$wires && $setting_ok}] \
    "signal pins and wires on $low to $high: [llength $bad] pins and $wires wire shapes outside"
}

# scan chains: walk each scan_in port through scan data pins
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# scan inputs fed by a net, through any buffers that repair put on it
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# whether a net reaches another, forward through buffers
proc reaches_net {net target} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq $target} {
      return 1
    }
    foreach iterm [$current getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* $master]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return 0
}

proc check_chains {chains} {
  set block [ord::get_db_block]
  set on_chain {}
  foreach chain $chains {
    lassign $chain scan_in scan_out clock
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set wrong_clock 0
    set last ""
    set broken ""
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] > 1} {
        set broken "[llength $loads] scan loads on [$net getName]"
        break
      }
      set next [lindex $loads 0]
      if {$next eq ""} {
        break
      }
      if {[dict exists $on_chain $next]} {
        set broken "[$next getName] is on two chains or loops"
        break
      }
      dict set on_chain $next 1
      if {[clock_source [$next findITerm CLK]] ne $clock} {
        incr wrong_clock
      }
      incr length
      set last $next
      set net [[$next findITerm Q] getNet]
    }
    set ends [expr {$last ne "" && $net ne "NULL" && [reaches_net $net [[$block findBTerm $scan_out] getNet]]}]
    set ends_on_first [expr {$last ne "" && [string match */stage1* [$last getName]]}]
    result chain [expr {$length > 0 && $ends && !$wrong_clock && !$ends_on_first && $broken eq ""}] \
      [format "%s to %s: %d flops on %s, %d on another clock%s%s%s" $scan_in $scan_out $length $clock $wrong_clock \
        [expr {$ends ? "" : ", does not reach $scan_out"}] \
        [expr {$ends_on_first ? ", ends on a first stage" : ""}] \
        [expr {$broken ne "" ? ", $broken" : ""}]]
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chain $inst]} {
      incr missing
    }
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      incr flops
      if {[$inst findITerm SCD] eq "NULL"} {
        incr missing
      }
    }
  }
  result "scan coverage" [expr {$missing == 0}] "$flops flops, $missing without a chain"
}

source $flow_dir/$level/check.tcl
finish
