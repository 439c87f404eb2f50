# The partition clock pins are balanced after the tree on estimates that read
# u_lane0's long trunk slow. Extracted, run 31's delayed pins arrived 0.27 to
# 0.53 ns after u_lane0's, so here their chains of partition_clock_* buffers
# are shortened, a buffer resized, or a buffer added at an early pin, until
# every pin is within the tolerance of the latest pin without one.
#
# The partition's view gives its insertion as a constant, but a slow edge at
# the pin delays its tree: u_lane0's pin had 0.29 ns of slew against 0.07 ns
# at the buffered pins, and its registers arrived 0.11 ns late flat. A pin
# above the tree's clock slew limit first gets a buffer beside it.
#
# Buffers are taken out by moving their loads in odb. remove_buffers, with an
# incremental route open, merges the two nets' routes and stops on the routed
# database with GRT-0703, since the routes rebuilt from the guides have no
# segment at the buffer's pin.

# balancing buffers of a pin, from the trunk to the pin; slew buffers are
# passed over
proc ::partition_clock_chain {pin_name} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findITerm $pin_name] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {![string match partition_clock_* $name]} {
      break
    }
    if {![string match partition_clock_slew_* $name]} {
      set chain [linsert $chain 0 $name]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc ::clock_pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "clock_eco: no arrival at $name"
  }
  return $arrival
}

proc ::clock_eco_touch {touched inst} {
  upvar $touched nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

# With both corners loaded the late arrival and slew are the slow corner's.
proc ::balance_partition_clocks_extracted {{tolerance 0.06} {slew_limit 0.15}} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane_partition"} {
      lappend pins [$inst getName]/clk_core
    }
  }
  if {[llength $pins] != 4} {
    error "clock_eco: found [llength $pins] partition clock pins, expected 4"
  }

  # arrivals, slews and stage delays
  set chains [dict create]
  set arrivals [dict create]
  set stages {}
  set last_stages {}
  foreach pin $pins {
    set chain [::partition_clock_chain $pin]
    dict set chains $pin $chain
    dict set arrivals $pin [::clock_pin_arrival $pin]
    if {[llength $chain]} {
      set last [lindex $chain end]
      lappend stages [expr {([::clock_pin_arrival $last/X] - [::clock_pin_arrival [lindex $chain 0]/A]) / [llength $chain]}]
      lappend last_stages [expr {[::clock_pin_arrival $last/X] - [::clock_pin_arrival $last/A]}]
    }
  }
  set stage 0.1
  set last_stage 0.1
  if {[llength $stages]} {
    set stage [expr {[::tcl::mathop::+ {*}$stages] / [llength $stages]}]
    set last_stage [expr {[::tcl::mathop::+ {*}$last_stages] / [llength $last_stages]}]
  }

  # target, with the predicted arrival behind a new slew buffer
  set natural {}
  set slew_pins {}
  foreach pin $pins {
    set slew [get_property [get_pins $pin] slew_max]
    puts "clock_eco: $pin arrival [format %.3f [dict get $arrivals $pin]] ns, slew [format %.3f $slew] ns,\
      [llength [dict get $chains $pin]] balancing buffers"
    if {![llength [dict get $chains $pin]]} {
      if {$slew > $slew_limit} {
        lappend slew_pins $pin
        lappend natural [expr {[dict get $arrivals $pin] + $last_stage}]
      } else {
        lappend natural [dict get $arrivals $pin]
      }
    }
  }
  if {![llength $natural]} {
    error "clock_eco: every partition clock pin has balancing buffers"
  }
  set target [tcl::mathfunc::max {*}$natural]
  puts "clock_eco: target [format %.3f $target] ns, [llength $slew_pins] pins get a slew buffer"

  # Plan each pin. Taking out the last n buffers leaves their load on the
  # input net of the first one taken out, one wire to the load later. A
  # resize keeps the nets, so its effect is read on the extracted wires, on
  # the buffer before the last one kept. An early pin gets whole buffers of
  # the chains' mean stage delay.
  set plans [dict create]
  foreach pin $pins {
    if {$pin in $slew_pins} {
      continue
    }
    set chain [dict get $chains $pin]
    set count [llength $chain]
    set arrival [dict get $arrivals $pin]
    if {abs($arrival - $target) <= $tolerance} {
      continue
    }
    set best [list 0 "" "" [expr {abs($arrival - $target)}] $arrival 0]
    if {$arrival < $target - $tolerance} {
      set added [expr {max(1, int(round(($target - $arrival) / $stage)))}]
      set predicted [expr {$arrival + $added * $stage}]
      set best [list 0 "" "" [expr {abs($predicted - $target)}] $predicted $added]
    } elseif {$count} {
      set last_wire [expr {$arrival - [::clock_pin_arrival [lindex $chain end]/X]}]
      for {set removed 0} {$removed <= $count} {incr removed} {
        if {$removed} {
          set predicted [expr {[::clock_pin_arrival [lindex $chain end-[expr {$removed - 1}]]/A] + $last_wire}]
        } else {
          set predicted $arrival
        }
        if {abs($predicted - $target) < [lindex $best 3]} {
          set best [list $removed "" "" [expr {abs($predicted - $target)}] $predicted 0]
        }
        if {$removed > $count - 2} {
          continue
        }
        set resized [lindex $chain end-[expr {$removed + 1}]]
        set master [[[$block findInst $resized] getMaster] getName]
        foreach size {1 2 4 8 16} {
          if {"sg13g2_buf_$size" eq $master} {
            continue
          }
          replace_cell $resized sg13g2_buf_$size
          set shifted [expr {$predicted + [::clock_pin_arrival $pin] - $arrival}]
          replace_cell $resized $master
          if {abs($shifted - $target) < [lindex $best 3] - 0.005} {
            set best [list $removed $resized sg13g2_buf_$size [expr {abs($shifted - $target)}] $shifted 0]
          }
        }
      }
    }
    lassign $best removed resized size error predicted added
    if {!$removed && $resized eq "" && !$added} {
      continue
    }
    puts "clock_eco: $pin take out $removed, resize [expr {$resized eq "" ? "none" : "$resized to $size"}],\
      add $added, predicted [format %.3f $predicted] ns"
    dict set plans $pin [list $removed $resized $size $added]
  }
  if {![dict size $plans] && ![llength $slew_pins]} {
    puts "clock_eco: pins within $tolerance ns of [format %.3f $target] ns, nothing changed"
    return 0
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }

  remove_fillers
  global_route -start_incremental
  set touched [dict create]
  set edits 0
  foreach pin $slew_pins {
    lassign [[$block findITerm $pin] getAvgXY] found x y
    # the core-side pins lie on the partition's south edge
    set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 6.0}]]
    set name partition_clock_slew_[string map {/ _} $pin]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pin] -location $location \
      -buffer_name $name -net_name $name
    ::clock_eco_touch touched [[[[$block findITerm $pin] getNet] getFirstOutput] getInst]
    incr edits
  }
  dict for {pin plan} $plans {
    lassign $plan removed resized size added
    set chain [dict get $chains $pin]
    if {$removed} {
      # every load of the buffers taken out, the pin, a slew buffer or a
      # diode, moves to the input net of the first one
      set gone [lrange $chain end-[expr {$removed - 1}] end]
      set net [[[$block findInst [lindex $gone 0]] findITerm A] getNet]
      set outputs {}
      foreach name $gone {
        lappend outputs [[[$block findInst $name] findITerm X] getNet]
      }
      foreach output $outputs {
        foreach iterm [$output getITerms] {
          if {[$iterm getIoType] ne "OUTPUT" && [[$iterm getInst] getName] ni $gone} {
            $iterm disconnect
            $iterm connect $net
          }
        }
      }
      foreach name $gone {
        odb::dbInst_destroy [$block findInst $name]
        incr edits
      }
      foreach output $outputs {
        odb::dbNet_destroy $output
      }
      dict set touched [$net getName] $net
    }
    if {$resized ne ""} {
      replace_cell $resized $size
      ::clock_eco_touch touched [$block findInst $resized]
      incr edits
    }
    for {set i 0} {$i < $added} {incr i} {
      lassign [[$block findITerm $pin] getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 6.0}]]
      set name partition_clock_[string map {/ _} $pin]_eco$i
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pin] -location $location \
        -buffer_name $name -net_name $name
      ::clock_eco_touch touched [[[[$block findITerm $pin] getNet] getFirstOutput] getInst]
      incr edits
    }
  }
  detailed_placement

  # nets of moved cells too, then the wires of every touched net
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
      ::clock_eco_touch touched $inst
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "clock_eco: $edits buffers taken out, resized or added, [dict size $touched] nets routed again"
  global_route -end_incremental

  detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_clock_eco_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  return $edits
}
