# Buffers that a repair left after the need for them went.
#
# The repairs of placement and of the clock tree stage buffer nets on the
# wires and the timing of their time; placement and sizing move on, and
# some of those buffers then carry no fanout, capacitance, slew or timing
# need. On the routed database, timed with the extracted parasitics, a
# repair buffer is taken out when, with the driver of its input net
# driving the loads of both nets:
# - the loads of both nets together are within the Liberty fanout limit;
# - the load counted as the sum of both extracted nets is within the
#   driver's capacitance limit less CAP_MARGIN at each corner;
# - the driver's slew, scaled by that load over its load now, is within
#   the Liberty transition limit less SLEW_MARGIN, and no slower than the
#   slower of the driver's and the buffer's slews now, so that no load of
#   the buffer sees a slower edge than before;
# - setup slack through the driver, less an extra delay, is at least the
#   setup margin at each corner. The extra delay is 1.2 x the rise in the
#   driver's slew: the delay of an RC stage is 0.69 RC and its 10-90% slew
#   2.2 RC, so the driver's own delay rises by about 0.31 x the slew's
#   rise, counted twice here, and the loads' delays by at most half the
#   slew's rise. A first trial that took 0.7 x the slew's rise and let
#   the slew grow put a weak NAND on eight loads at 0.76 ns and left the
#   partition's setup slack at +0.03 ns where it had been +0.33 ns;
# - hold slack at the buffer's output is at least the hold margin
#   beside the buffer's own least delay, which is all that the removal
#   can take from the paths through it.
# Every figure is read before the first removal, so a buffer is kept when
# either of its nets was joined by an earlier removal. A buffer is kept
# when a port, a macro or partition pin or an antenna diode is on either
# net, or either net is not a plain signal net. The ECO's repairs and its
# extraction follow.

proc ::unbuffer_candidates {block} {
  set names {}
  foreach inst [$block getInsts] {
    set leaf [lindex [split [$inst getName] /] end]
    if {[regexp {^(place|rebuffer|split|wire|fanout|load_slew|max_cap|max_length)[0-9]+$} $leaf]
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]
        && ![$inst isDoNotTouch]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# the driver's instance terminal of a net, or NULL when the net has
# a port, a macro pin, an antenna diode or not one driver
proc ::unbuffer_plain_driver {net} {
  if {[$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0
      || [$net getSigType] ne "SIGNAL"} {
    return NULL
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_antenna* [$master getName]]} {
      return NULL
    }
    if {[$iterm isOutputSignal]} {
      if {$driver ne "NULL"} {
        return NULL
      }
      set driver $iterm
    }
  }
  return $driver
}

proc ::unbuffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::unbuffer_sta_pin {iterm} {
  set inst [sta::find_instance [[$iterm getInst] getName]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "unbuffer: no timing instance for [[$iterm getInst] getName]"
  }
  return [$inst find_pin [[$iterm getMTerm] getName]]
}

proc ::unbuffer_net_cap {net scene} {
  set pin [::unbuffer_sta_pin [lindex [$net getITerms] 0]]
  return [[sta::Pin_net $pin] capacitance [sta::find_scene $scene] max]
}

# Liberty limits of the standard cells: the least over the kit's corner
# files of each output pin's max_capacitance, and the defaults of
# capacitance, transition and fanout
proc ::unbuffer_liberty_limits {} {
  set limits [dict create]
  set files [glob -nocomplain $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_*.lib]
  if {![llength $files]} {
    error "unbuffer: no standard cell Liberty under $::env(PLATFORM_DIR)/lib"
  }
  foreach path $files {
    set cell ""
    set pin ""
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        set pin ""
      }
      regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
      foreach {attribute key} {default_max_capacitance default_cap default_max_transition default_slew
          default_max_fanout default_fanout max_capacitance cap:$cell/$pin} {
        if {[regexp "^\\s*$attribute\\s*:\\s*(\[0-9.\]+)" $line -> value]} {
          set key [subst $key]
          if {![dict exists $limits $key] || $value < [dict get $limits $key]} {
            dict set limits $key $value
          }
        }
      }
    }
    close $file
  }
  foreach key {default_cap default_slew default_fanout} {
    if {![dict exists $limits $key]} {
      error "unbuffer: no $key in the standard cell Liberty"
    }
  }
  return $limits
}

proc ::unbuffer_min_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# Takes the buffers out and writes one line for each to REPORT, then
# returns the number taken out. Setup slack keeps SETUP_MARGIN and hold
# slack HOLD_MARGIN (ns).
proc ::remove_spare_buffers {report setup_margin hold_margin} {
  set block [ord::get_db_block]
  set cap_keep [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]
  set slew_keep [expr {1.0 - $::env(SLEW_MARGIN) / 100.0}]
  set scenes [sta::scenes]
  set slow [lindex $scenes 0]
  set limits [::unbuffer_liberty_limits]
  set slew_limit [dict get $limits default_slew]
  set fanout_limit [dict get $limits default_fanout]
  set candidates [::unbuffer_candidates $block]

  # every figure before the first removal
  set plans {}
  set kept [dict create]
  foreach name $candidates {
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
      dict incr kept structure
      continue
    }
    set driver [::unbuffer_plain_driver $in_net]
    if {$driver eq "NULL" || [::unbuffer_plain_driver $out_net] eq "NULL"
        || [[[$driver getInst] getMaster] getType] ne "CORE"} {
      dict incr kept structure
      continue
    }
    set fanout [expr {[llength [::unbuffer_loads $in_net]] - 1 + [llength [::unbuffer_loads $out_net]]}]
    if {$fanout > $fanout_limit} {
      dict incr kept fanout
      continue
    }
    set driver_pin [::unbuffer_sta_pin $driver]
    set key "cap:[[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]"
    set cap_limit [expr {1e-12 * ([dict exists $limits $key] ? [dict get $limits $key] : [dict get $limits default_cap])}]
    set reason ""
    foreach scene $scenes {
      set c_in [::unbuffer_net_cap $in_net $scene]
      set c_out [::unbuffer_net_cap $out_net $scene]
      if {$c_in + $c_out > $cap_keep * $cap_limit} {
        set reason capacitance
        break
      }
    }
    if {$reason eq ""} {
      set c_in [::unbuffer_net_cap $in_net $slow]
      if {!($c_in > 0)} {
        dict incr kept "no load on the driver"
        continue
      }
      set c_out [::unbuffer_net_cap $out_net $slow]
      set slew [get_property $driver_pin slew_max]
      set extra [expr {1.2 * $slew * $c_out / $c_in}]
      set setup [get_property $driver_pin slack_max]
      set in_pin [::unbuffer_sta_pin [$inst findITerm A]]
      set out_pin [::unbuffer_sta_pin [$inst findITerm X]]
      set out_slew [get_property $out_pin slew_max]
      set hold [get_property $out_pin slack_min]
      # pins on no timed path have infinite arrivals and slacks
      if {[catch {expr {max([get_property $out_pin arrival_min_rise] - [get_property $in_pin arrival_min_rise],
                            [get_property $out_pin arrival_min_fall] - [get_property $in_pin arrival_min_fall])}} delay]
          || [catch {expr {$setup - $extra + $hold - $delay}} sum]} {
        dict incr kept "not timed"
        continue
      }
      set new_slew [expr {$slew * ($c_in + $c_out) / $c_in}]
      if {$new_slew > $slew_keep * $slew_limit || $new_slew > max($slew, $out_slew)} {
        set reason slew
      } elseif {$setup ne "INF" && $setup - $extra < $setup_margin} {
        set reason setup
      } elseif {$hold ne "INF" && $hold - $delay < $hold_margin} {
        set reason hold
      }
    }
    if {$reason ne ""} {
      dict incr kept $reason
      continue
    }
    lappend plans [list $name [$in_net getName] [$out_net getName] \
      "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $setup $extra $hold $delay]
  }

  set joined [dict create]
  set removed 0
  set lines {}
  foreach plan $plans {
    lassign $plan name in_name out_name driver_name setup extra hold delay
    if {[dict exists $joined $in_name] || [dict exists $joined $out_name]} {
      dict incr kept "a net joined before"
      continue
    }
    # The loads move to the input net in odb and the buffer goes:
    # remove_buffers, with the incremental route open, asks the router for
    # a segment at the buffer's pin that the routes rebuilt from the guides
    # do not have (GRT-0703). The output nets, left empty, are kept in
    # ::unbuffer_empty_nets until the incremental route has ended: at the
    # top, destroyed inside it, they broke the router's update of its
    # changed routes (a crash).
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    lappend ::unbuffer_empty_nets $out_net
    dict set joined $in_name 1
    dict set joined $out_name 1
    incr removed
    lappend lines [format "%-60s %-14s driver %s setup %.3f extra %.3f hold %.3f delay %.3f" \
      $name $master $driver_name $setup $extra $hold $delay]
  }

  set out [open $report w]
  puts $out "# repair buffers taken out: [llength $candidates] repair buffers, $removed taken out"
  foreach reason [lsort [dict keys $kept]] {
    puts $out "# kept for $reason: [dict get $kept $reason]"
  }
  foreach line $lines {
    puts $out $line
  }
  close $out
  puts "unbuffer: [llength $candidates] repair buffers, $removed taken out"
  foreach reason [lsort [dict keys $kept]] {
    puts "unbuffer: [dict get $kept $reason] kept for $reason"
  }
  return $removed
}
