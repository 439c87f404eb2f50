# Latency balancing of a clock tree after the tree step, on placement
# estimates at the slow corner.
#
# The tree step balances the branches behind the partition's clock gates
# with chains of delay buffers (delaybuf_*) in front of each gate, but it
# estimates a gated branch's own latency short: on run 43's placed partition
# the core clock pins spread 0.86 ns from the partition's pin, the gated
# branches of u_ve_store, u_raw_history and u_frame_unpack late and those of
# u_xtalk_cancel and u_matched_filter early, and the ungated registers'
# branch alone spanned 0.86 ns behind its chain of ten delay buffers.
#
# Here every clock pin of the clock is timed, and the tree is mended in
# passes, timing again after each:
#  - a chain of the tree step's delay buffers that leads only to pins later
#    than the window's top loses as many buffers as its earliest pin allows;
#  - the highest node (buffer or clock gate) whose pins all lie below the
#    window gets delay buffers of the tree's own cell in front of it, as many
#    as keep its latest pin within the window.
# The window's top is the latest pin that no removal can make earlier, or the
# given target if that is later. Buffers are placed at the node they feed;
# detailed placement legalizes them afterwards.

namespace eval ::clock_balance {
  # A delay buffer takes the place of the pin it drives on the parent net;
  # sg13g2_buf_2's input (2.5 fF) is near a register's clock pin (2.7 fF),
  # where sg13g2_buf_8's (8.0 fF) slowed the other loads of a leaf.
  variable buffer_cell sg13g2_buf_2
  variable inserted 0
  variable removed 0
}

proc ::clock_balance::is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp_* $master]}]
}

proc ::clock_balance::output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc ::clock_balance::clock_input_of {inst} {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "A" || $name eq "CLK"} {
      return $iterm
    }
  }
  return ""
}

proc ::clock_balance::loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::clock_balance::arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "clock_balance: no pin $name"
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    error "clock_balance: no arrival at $name"
  }
  return $value
}

# Walks the tree from the clock's port net. Fills, per tree instance, its
# children, its sinks' earliest and latest arrival, and the list of sinks.
proc ::clock_balance::walk {port_net} {
  variable children
  variable span
  variable parent
  variable sinks
  variable removable_cache
  array unset removable_cache
  array unset children
  array unset span
  array unset parent
  set sinks {}
  set order {}
  set stack [list [list $port_net ""]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net owner
    set stack [lrange $stack 0 end-1]
    foreach load [loads_of $net] {
      set inst [$load getInst]
      set mterm [[$load getMTerm] getName]
      if {[is_tree_cell $inst] && ($mterm eq "A" || $mterm eq "CLK")} {
        set out [output_of $inst]
        if {$out eq ""} continue
        set name [$inst getName]
        set parent($name) $owner
        lappend children($owner) $name
        lappend order $name
        lappend stack [list [$out getNet] $name]
      } elseif {[output_of $inst] eq "" && ![[$inst getMaster] isBlock]} {
        # the tree step's dummy loads: no output, no clock pin to balance
        continue
      } else {
        set a [arrival $load]
        lappend sinks [list $a $owner "[$inst getName]/$mterm"]
        foreach {key} [list $owner] {
          if {![info exists span($key)]} {
            set span($key) [list $a $a]
          } else {
            lassign $span($key) lo hi
            set span($key) [list [expr {min($lo, $a)}] [expr {max($hi, $a)}]]
          }
        }
      }
    }
  }
  # spans upward, children before parents
  foreach name [lreverse $order] {
    if {![info exists span($name)]} continue
    set up $parent($name)
    lassign $span($name) lo hi
    if {![info exists span($up)]} {
      set span($up) [list $lo $hi]
    } else {
      lassign $span($up) plo phi
      set span($up) [list [expr {min($lo, $plo)}] [expr {max($hi, $phi)}]]
    }
  }
  return $order
}

# the delay buffers of the tree step in a chain: single load on both sides
proc ::clock_balance::removable {name} {
  variable removable_cache
  if {[info exists removable_cache($name)]} {
    return $removable_cache($name)
  }
  set removable_cache($name) [removable_uncached $name]
  return $removable_cache($name)
}

proc ::clock_balance::removable_uncached {name} {
  if {![string match *delaybuf_* $name] && ![string match clkbal_* $name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  set in [clock_input_of $inst]
  set out [output_of $inst]
  if {$in eq "" || $out eq ""} {
    return 0
  }
  set driver [[$in getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return [expr {[llength [loads_of [$in getNet]]] == 1}]
}

proc ::clock_balance::remove {name} {
  variable removed
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set in_net [[clock_input_of $inst] getNet]
  set out_net [[output_of $inst] getNet]
  set loads [loads_of $out_net]
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $in_net
  }
  odb::dbNet_destroy $out_net
  incr removed
}

proc ::clock_balance::delay_in_front {name count} {
  set in [clock_input_of [[ord::get_db_block] findInst $name]]
  delay_in_front_of_pin "$name/[[$in getMTerm] getName]" $count
}

proc ::clock_balance::delay_in_front_of_pin {pin count} {
  variable buffer_cell
  variable inserted
  set block [ord::get_db_block]
  set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $buffer_cell -load_pins [list [get_pins $pin]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbal_$inserted -net_name clkbal_net_$inserted
    set net [$block findNet clkbal_net_$inserted]
    if {$net ne "NULL"} {
      $net setSigType CLOCK
    }
    incr inserted
  }
}

# The delay of one buffer of the tree's cell, timed on the first chain of the
# tree step's delay buffers; the tree's trunk buffers give about the same.
proc ::clock_balance::unit_delay {order pattern default} {
  set block [ord::get_db_block]
  set values {}
  foreach name $order {
    if {![string match $pattern $name]} continue
    set inst [$block findInst $name]
    set in [clock_input_of $inst]
    set out [output_of $inst]
    set next [loads_of [$out getNet]]
    if {[llength $next] != 1} continue
    lappend values [expr {[arrival [lindex $next 0]] - [arrival $in]}]
  }
  if {[llength $values] < 3} {
    return $default
  }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc ::clock_balance::summary {label} {
  variable sinks
  set values [lsort -real [lmap s $sinks {lindex $s 0}]]
  set lo [lindex $values 0]
  set hi [lindex $values end]
  puts [format "clock balance: %s: %d pins, %.3f to %.3f ns, spread %.3f ns" \
    $label [llength $values] $lo $hi [expr {$hi - $lo}]]
  return [list $lo $hi]
}

# window: the spread aimed at; target: the latest arrival aimed at (0: as
# low as the removable buffers allow)
proc ::clock_balance::run {port_net_name window {target 0.0} {passes 10}} {
  variable span
  variable children
  variable parent
  variable sinks
  set block [ord::get_db_block]
  set port_net [$block findNet $port_net_name]
  if {$port_net eq "NULL"} {
    error "clock_balance: no net $port_net_name"
  }
  estimate_parasitics -placement
  set order [walk $port_net]
  set unit [unit_delay $order *delaybuf_* 0.10]
  puts [format "clock balance: one delay buffer of the tree step: %.3f ns" $unit]
  summary "before"

  for {set pass 1} {$pass <= $passes} {incr pass} {
    # The latest pin that removals cannot move: for each sink, its arrival
    # less the removable buffers above it.
    set added [unit_delay $order clkbal_* $unit]
    set floor 0.0
    foreach s $sinks {
      lassign $s a owner
      set n 0
      set node $owner
      while {$node ne ""} {
        if {[string match *delaybuf_* $node] && [removable $node]} {
          incr n
        }
        set node $parent($node)
      }
      set floor [expr {max($floor, $a - $n * $unit)}]
    }
    set top [expr {max($floor, $target)}]
    set bottom [expr {$top - $window}]

    # removals, top-down: a chain whose pins all lie above the top
    set changes 0
    set done [dict create]
    foreach name $order {
      if {![info exists span($name)] || [dict exists $done $name]} continue
      lassign $span($name) lo hi
      if {$hi <= $top + 0.5 * $unit || ![removable $name]} continue
      # pins that fall under the window's bottom are delayed afterwards
      set count [expr {int(floor(($hi - $top) / $unit + 0.5))}]
      # the chain: this buffer and the removable buffers below it
      set chain [list $name]
      set node $name
      while {[llength $chain] < $count && [llength $children($node)] == 1} {
        set node [lindex $children($node) 0]
        if {![removable $node]} break
        lappend chain $node
      }
      if {$count <= 0} continue
      foreach c [lrange $chain 0 [expr {$count - 1}]] {
        dict set done $c 1
        remove $c
        incr changes
      }
      # the subtree below is handled in the next pass
      set stack [list $node]
      while {[llength $stack]} {
        set n [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        dict set done $n 1
        if {[info exists children($n)]} {
          lappend stack {*}$children($n)
        }
      }
    }

    if {$changes == 0} {
      # delays, top-down: the highest node whose pins all lie below the
      # window's bottom
      foreach name $order {
        if {![info exists span($name)] || [dict exists $done $name]} continue
        lassign $span($name) lo hi
        if {$hi >= $bottom} continue
        set count [expr {int(floor(($top - $hi) / $added))}]
        set stack [list $name]
        while {[llength $stack]} {
          set n [lindex $stack end]
          set stack [lrange $stack 0 end-1]
          dict set done $n 1
          if {[info exists children($n)]} {
            lappend stack {*}$children($n)
          }
        }
        if {$count <= 0} continue
        delay_in_front $name $count
        incr changes $count
      }
      # a pin driven beside later branches gets its delay of its own
      foreach s $sinks {
        lassign $s a owner pin
        if {[dict exists $done $owner] || $a >= $bottom} continue
        set count [expr {int(floor(($top - $a) / $added))}]
        if {$count <= 0} continue
        delay_in_front_of_pin $pin $count
        incr changes $count
      }
    }
    estimate_parasitics -placement
    set order [walk $port_net]
    lassign [summary [format "pass %d (window %.3f to %.3f ns, %d changes, %.3f ns per added buffer)" $pass $bottom $top $changes $added]] lo hi
    if {$changes == 0} break
  }
  puts "clock balance: $::clock_balance::removed delay buffers removed, $::clock_balance::inserted inserted"
}
