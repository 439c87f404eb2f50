# The tree builder can leave a small gated net's first buffer driving 16
# branches, past Liberty's fanout limit of 8, and can hang a lone register
# from a trunk net that runs a millimetre. Both are mended here, before
# timing repair, without adding a level in front of the other sinks.

proc clock_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# a driver past the limit gets a twin beside it on the same input, which
# takes the eastern part of its loads
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} continue
    set loads [clock_loads_of $net]
    if {[llength $loads] <= $limit} continue

    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} continue

    set sorted {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      lappend sorted [list $x $load]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]

    set twin [odb::dbInst_create $block $master "[$inst getName]_twin"]
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setOrient [$inst getOrient]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
    $twin_net setSigType CLOCK
    foreach iterm [$twin getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name eq [[$input getMTerm] getName]} {
        $iterm connect [$input getNet]
      } elseif {$name eq [[$driver getMTerm] getName]} {
        $iterm connect $twin_net
      }
    }
    foreach entry $moved {
      set load [lindex $entry 1]
      $load disconnect
      $load connect $twin_net
    }
    puts "clock repair: [$inst getName] drove [llength $loads], twin takes [llength $moved]"
    incr split
  }
  return $split
}

# a register on a net whose slew is past the limit gets a buffer of its own
proc buffer_slow_clock_sinks {limit cell} {
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_sink_$count -net_name clknet_sink_$count
    puts "clock repair: [get_full_name $pin] at [format %.3f $slew] ns gets a buffer"
    incr count
  }
  return $count
}
