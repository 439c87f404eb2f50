# Setup repair on the routed top by cell swaps alone, because repair_timing
# on the routed database failed there. Swaps are timed on the extracted
# wires as they stand. The stage legalizes the wider cells and routes their
# nets again afterwards, which the timing here does not see.

namespace eval ::setup_sizing {}

# next drive strength of the same function, or an empty string
proc ::setup_sizing::larger_master {master} {
  if {![regexp {^(.+)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  foreach size {2 4 8 16} {
    set name ${family}_$size
    if {$size <= $drive || [[ord::get_db] findMaster $name] eq "NULL"} {
      continue
    }
    set cell [sta::find_liberty_cell $name]
    if {$cell ne "NULL" && ![get_property $cell dont_use]} {
      return $name
    }
  }
  return ""
}

# the master an instance may grow to, or an empty string
proc ::setup_sizing::target {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]
      || [$db_inst isDoNotTouch]} {
    return ""
  }
  if {[regexp {(^|/)(clkbuf|clkload|delaybuf|partition_clock)} [$db_inst getName]]
      || [regexp {tie|fill|decap|antenna|gcp|dlygate|sighold} [$master getName]]} {
    return ""
  }
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    if {[sta::is_clock [$pins next]]} {
      $pins finish
      return ""
    }
  }
  $pins finish
  return [larger_master [$master getName]]
}

proc ::setup_sizing::swap {name master} {
  if {![replace_cell $name $master]} {
    error "setup sizing: $name cannot be replaced by $master"
  }
}

# swaps given back, and their drivers left alone from then on
proc ::setup_sizing::give_back {picks_name refused_name names} {
  upvar 1 $picks_name picks $refused_name refused
  foreach name $names {
    swap $name [lindex [dict get $picks $name] 0]
    dict unset picks $name
    dict set refused $name 1
  }
  return [llength $names]
}

# swaps that drive or load the nets of the given pins
proc ::setup_sizing::on_nets {picks pins} {
  set names {}
  foreach pin $pins {
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
      set net [[$pin term] net]
    }
    if {$net eq "NULL"} {
      continue
    }
    set members [$net pin_iterator]
    while {[$members has_next]} {
      set member [$members next]
      if {[$member is_top_level_port]} {
        continue
      }
      set name [get_full_name [$member instance]]
      if {[dict exists $picks $name] && $name ni $names} {
        lappend names $name
      }
    }
    $members finish
  }
  return $names
}

# pins over their slew or capacitance limit
proc ::setup_sizing::overloaded {} {
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -max_capacitance -violators -no_line_splits} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "setup sizing: $message"
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[llength $pins] != $count} {
    error "setup sizing: read [llength $pins] of $count slew and capacitance violations"
  }
  return $pins
}

# drivers along the worst path to each endpoint below the margin at the
# slow corner, worst first, as {endpoint slack drivers}
proc ::setup_sizing::failing {margin} {
  set limit 100000
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $limit \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {[llength $ends] >= $limit} {
    error "setup sizing: more than $limit endpoints below $margin ns"
  }

  # Paths are read at once, because a later timing query can update the
  # arrivals and free them.
  set worst [dict create]
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    set endpoint [get_full_name [$end pin]]
    if {![string is double -strict $slack] || $slack >= 1e20} {
      error "setup sizing: no slack at $endpoint"
    }
    if {$slack >= $margin || ([dict exists $worst $endpoint]
        && $slack >= [lindex [dict get $worst $endpoint] 0])} {
      continue
    }
    set pins [[$end path] pins]
    if {[llength $pins] < 2} {
      error "setup sizing: path to $endpoint has [llength $pins] pins"
    }
    dict set worst $endpoint [list $slack [::setup_sizing::drivers $pins]]
  }
  set found {}
  dict for {endpoint entry} $worst {
    lappend found [list $endpoint {*}$entry]
  }
  return [lsort -real -index 1 $found]
}

proc ::setup_sizing::drivers {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_driver] && ![$pin is_top_level_port] && ![sta::is_clock $pin]} {
      lappend found $pin
    }
  }
  return $found
}

# {endpoints wns tns tns_below_margin slew_violations cap_violations}
proc ::setup_sizing::measure {margin failing} {
  set wns [sta::worst_slack -scene slow -max]
  set tns [sta::total_negative_slack -scene slow -max]
  foreach value [list $wns $tns] {
    if {![string is double -strict $value]} {
      error "setup sizing: slack '$value' is not a number"
    }
  }
  if {$wns < $margin && ![llength $failing]} {
    error "setup sizing: worst slack $wns ns is below $margin ns but the timer gives no path"
  }
  set below 0.0
  foreach entry $failing {
    set below [expr {$below + [lindex $entry 1] - $margin}]
  }
  return [list [llength $failing] $wns $tns $below \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc ::size_setup_paths {margin rounds {hold_margin 0.0}} {
  if {![string is double -strict $margin] || ![string is double -strict $hold_margin]
      || ![string is integer -strict $rounds] || $rounds < 1} {
    error "setup sizing: usage size_setup_paths margin_ns rounds ?hold_margin_ns?"
  }
  foreach scene {slow fast} {
    if {[sta::find_scene $scene] eq "NULL"} {
      error "setup sizing: no corner named $scene"
    }
  }
  if {![llength [all_clocks]]} {
    error "setup sizing: no clock is defined"
  }
  set scene [sta::find_scene slow]

  # starting point
  set start [::setup_sizing::measure $margin [::setup_sizing::failing $margin]]
  lassign $start start_endpoints start_wns start_tns
  if {$start_wns >= 1e20} {
    error "setup sizing: no constrained setup path at the slow corner"
  }
  set hold_start [sta::worst_slack -scene fast -min]
  if {![string is double -strict $hold_start] || $hold_start >= 1e20} {
    error "setup sizing: no constrained hold path at the fast corner"
  }
  puts [format "setup sizing: start, %d endpoints below %.3f ns (total %.3f ns), WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns at fast" \
    $start_endpoints $margin [lindex $start 3] $start_wns $start_tns $hold_start]

  # A driver is swapped when its output is slow or its load is heavy for
  # its drive. Of the limits tried on the routed top, 0.12 ns and 12 fF per
  # unit of drive left the lowest TNS. The batch is timed as a whole, and
  # then path by path.
  set slew_limit 0.12
  set load_per_drive 0.012
  set batch 300
  set original [dict create]
  set refused [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set failing [::setup_sizing::failing $margin]
    set before [::setup_sizing::measure $margin $failing]
    if {![llength $failing]} {
      puts "setup sizing: round $round, no endpoint below $margin ns"
      break
    }

    # picks along each worst path
    set targets [dict create]
    set picks [dict create]
    set owners [dict create]
    set old_slack [dict create]
    foreach entry $failing {
      lassign $entry endpoint slack drivers
      if {[dict size $picks] >= $batch} {
        break
      }
      dict set old_slack $endpoint $slack
      foreach pin $drivers {
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[dict exists $picks $name] || [dict exists $refused $name]} {
          continue
        }
        if {![dict exists $targets $name]} {
          dict set targets $name [::setup_sizing::target $inst]
        }
        set larger [dict get $targets $name]
        if {$larger eq ""} {
          continue
        }
        set master [[$inst liberty_cell] name]
        set slew [get_property $pin slew_max]
        set load [expr {[[$pin net] capacitance $scene max] * 1e12}]
        if {![string is double -strict $slew] || ![string is double -strict $load]
            || ![regexp {_([0-9]+)$} $master -> drive]} {
          error "setup sizing: cannot read slew, load or drive of $name ($master)"
        }
        if {$slew < $slew_limit && $load < $load_per_drive * $drive} {
          continue
        }
        dict set picks $name [list $master $larger]
        dict lappend owners $endpoint $name
      }
    }
    if {![dict size $picks]} {
      puts "setup sizing: round $round, no driver on the failing paths can grow"
      break
    }
    set overloaded [::setup_sizing::overloaded]
    dict for {name swap} $picks {
      ::setup_sizing::swap $name [lindex $swap 1]
    }

    # paths that got slower
    set new_slack [dict create]
    foreach entry [::setup_sizing::failing $margin] {
      dict set new_slack [lindex $entry 0] [lindex $entry 1]
    }
    set undone 0
    dict for {endpoint names} $owners {
      set now $margin
      if {[dict exists $new_slack $endpoint]} {
        set now [dict get $new_slack $endpoint]
      }
      if {$now < [dict get $old_slack $endpoint] - 1e-4} {
        incr undone [::setup_sizing::give_back picks refused $names]
      }
    }

    # While the worst slack is below that of the round's start, the swaps
    # on the worst path and on the loads of its nets are given back. A gate
    # passes on the slowest slew of all its inputs, so a swap on a side
    # input can still cost the worst path a few picoseconds, and 5 ps a
    # round is allowed.
    lassign $before endpoints wns tns below slews caps
    set floor [expr {$wns - 0.005}]
    for {set try 0} {$try < 20} {incr try} {
      set worst [lindex [::setup_sizing::failing $margin] 0]
      if {![llength $worst] || [lindex $worst 1] >= $floor} {
        break
      }
      set names [::setup_sizing::on_nets $picks [lindex $worst 2]]
      if {![llength $names]} {
        break
      }
      incr undone [::setup_sizing::give_back picks refused $names]
    }

    # new slew and capacitance violations
    set pins {}
    foreach name [::setup_sizing::overloaded] {
      if {$name ni $overloaded} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
          error "setup sizing: no pin $name"
        }
        lappend pins $pin
      }
    }
    incr undone [::setup_sizing::give_back picks refused [::setup_sizing::on_nets $picks $pins]]

    # the round as a whole
    set after [::setup_sizing::measure $margin [::setup_sizing::failing $margin]]
    lassign $after endpoints_after wns_after tns_after below_after slews_after caps_after
    set gain [expr {$wns_after > $wns + 0.001 || $below_after > $below + 0.001}]
    set loss [expr {$wns_after < $floor || $below_after < $below - 0.001
      || $slews_after > $slews || $caps_after > $caps}]
    if {!$gain || $loss || ![dict size $picks]} {
      dict for {name swap} $picks {
        ::setup_sizing::swap $name [lindex $swap 0]
      }
      puts [format "setup sizing: round %d, %d endpoints below %.3f ns (total %.3f ns), WNS %.3f ns, TNS %.3f ns, %d swaps all undone, they gave total %.3f ns, WNS %.3f ns, %d slew and %d capacitance violations (were %d and %d)" \
        $round $endpoints $margin $below $wns $tns [expr {[dict size $picks] + $undone}] \
        $below_after $wns_after $slews_after $caps_after $slews $caps]
      break
    }
    dict for {name swap} $picks {
      if {![dict exists $original $name]} {
        dict set original $name [lindex $swap 0]
      }
    }
    puts [format "setup sizing: round %d, %d endpoints below %.3f ns (total %.3f ns), WNS %.3f ns, TNS %.3f ns, %d cells resized (%d undone), then %d endpoints (total %.3f ns), WNS %.3f ns, TNS %.3f ns" \
      $round $endpoints $margin $below $wns $tns [dict size $picks] $undone $endpoints_after $below_after $wns_after $tns_after]
  }

  # Faster data paths can lose hold. Every swap on a path below the hold
  # margin at either corner is taken back, until no such path has one.
  set restored 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set names {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $hold_margin] {
      foreach pin [::setup_sizing::drivers [[$end path] pins]] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $original $name] && $name ni $names} {
          lappend names $name
        }
      }
    }
    if {![llength $names]} {
      break
    }
    foreach name $names {
      ::setup_sizing::swap $name [dict get $original $name]
      dict unset original $name
      incr restored
    }
  }
  set hold_end [sta::worst_slack -scene fast -min]
  set hold_floor [expr {min($hold_start, $hold_margin)}]
  if {![string is double -strict $hold_end] || $hold_end < $hold_floor - 1e-4} {
    error [format "setup sizing: hold WNS at fast is %s ns, below %.3f ns" $hold_end $hold_floor]
  }

  # total
  lassign [::setup_sizing::measure $margin [::setup_sizing::failing $margin]] endpoints_end wns_end tns_end
  puts [format "setup sizing: total %d cells resized (%d given back for hold), %d endpoints below %.3f ns (was %d), WNS %.3f ns (was %.3f), TNS %.3f ns (was %.3f), hold WNS %.3f ns at fast (was %.3f)" \
    [dict size $original] $restored $endpoints_end $margin $start_endpoints $wns_end $start_wns $tns_end $start_tns $hold_end $hold_start]
  return [dict size $original]
}
