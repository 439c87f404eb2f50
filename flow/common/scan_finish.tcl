# Scan ports and the scan enable, finished ahead of the clock tree.
#
# Port buffering runs in global placement, before the chains are stitched,
# so a scan port can meet a flop directly. Each such port gets a buffer.
# Placement repair strings the scan enable's thousands of loads into chains
# of single buffers, whose 30 ns are a third of the shift period too long.
# The chains are taken out and a tree of fanout 8 is built by bisection.

# New names carry no brackets, which the parasitics of a bit-like name with
# a suffix were not matched by.
proc ::plain_name {name} {
  return [string map {[ _ ] {}} $name]
}

proc ::scan_buffer {name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set plain [::plain_name $name]
  set buffer [odb::dbInst_create $block $master ${plain}_buffer]
  set inner [odb::dbNet_create $block ${plain}_buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads $iterm
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc ::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![::is_buffer [$iterm getInst]] && [[$iterm getInst] getMaster] ne "NULL" \
          && ![[[$iterm getInst] getMaster] isBlock]} {
      set direct 1
    }
  }
  if {$direct} {
    ::scan_buffer $name
    incr buffered
  }
}
puts "scan ports buffered: $buffered"

# A net that runs straight from a port to a partition pin is left alone by
# the resizer, which strung millimetres of unbuffered wire to the far
# partitions. A buffer at each end makes it a net between two cells, which
# repair then treats like any other.
proc ::end_buffer {net iterm_or_bterm x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  $iterm_or_bterm disconnect
  $iterm_or_bterm connect $inner
  set input [$buffer findITerm A]
  set output [$buffer findITerm X]
  # a port that is an input drives the net, a partition pin that is one loads it
  set port [string match *dbBTerm* $iterm_or_bterm]
  set input_pin [expr {[$iterm_or_bterm getIoType] eq "INPUT"}]
  if {$port == $input_pin} {
    $input connect $inner
    $output connect $net
  } else {
    $input connect $net
    $output connect $inner
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Placement had already strung such a net through buffers along a detour,
# so the buffers go first and the pin joins the port's net again.
proc ::feedthrough_pin {net} {
  set buffers {}
  set from ""
  while {1} {
    set others {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $from} {
        lappend others $iterm
      }
    }
    if {[llength $others] != 1 || [llength [$net getBTerms]] > 1 \
          || ([llength [$net getBTerms]] == 1 && [llength $buffers] > 0)} {
      return {}
    }
    set iterm [lindex $others 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $iterm $buffers]
    }
    if {![::is_buffer $inst] || [$inst isDoNotTouch]} {
      return {}
    }
    lappend buffers $inst
    set pins [list [$inst findITerm A] [$inst findITerm X]]
    set from [lindex $pins [expr {[lsearch $pins $iterm] == 0}]]
    set net [$from getNet]
  }
}

set feedthroughs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set found [::feedthrough_pin $net]
  if {![llength $found]} {
    continue
  }
  lassign $found iterm buffers
  foreach inst $buffers {
    foreach pin [list [$inst findITerm A] [$inst findITerm X]] {
      set inner [$pin getNet]
      $pin disconnect
      if {$inner ne $net && ![llength [$inner getITerms]] && ![llength [$inner getBTerms]]} {
        odb::dbNet_destroy $inner
      }
    }
    odb::dbInst_destroy $inst
  }
  $iterm disconnect
  $iterm connect $net
  set box [$bterm getBBox]
  ::end_buffer $net $bterm [$box xMin] [$box yMin] [::plain_name [$bterm getName]]_port_buffer
  set box [$iterm getBBox]
  ::end_buffer $net $iterm [$box xMin] [$box yMin] [::plain_name [$bterm getName]]_pin_buffer
  incr feedthroughs
}
puts "port to partition nets buffered at both ends: $feedthroughs"

# scan enable tree
proc ::enable_sinks {net sinks_name doomed_name} {
  upvar $sinks_name sinks
  upvar $doomed_name doomed
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[::is_buffer $inst] && ![$inst isDoNotTouch]} {
      lappend doomed $inst
      ::enable_sinks [[$inst findITerm X] getNet] sinks doomed
    } else {
      lappend sinks $iterm
    }
  }
}

proc ::sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::split_sinks {sinks parts axis} {
  if {$parts == 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [::sink_point $iterm] $axis] $iterm]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  set half [expr {[llength $ordered] / 2}]
  set other [expr {1 - $axis}]
  return [concat \
    [::split_sinks [lrange $ordered 0 [expr {$half - 1}]] [expr {$parts / 2}] $other] \
    [::split_sinks [lrange $ordered $half end] [expr {$parts / 2}] $other]]
}

proc ::build_tree {sinks net prefix {cell sg13g2_buf_8}} {
  if {[llength $sinks] <= 8} {
    foreach iterm $sinks {
      $iterm connect $net
    }
    return 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  # as many branches as keep every level at a fanout of 8 or less
  set depth [expr {int(ceil(log([llength $sinks]) / log(8)))}]
  set needed [expr {int(ceil([llength $sinks] / pow(8, $depth - 1)))}]
  set parts 2
  while {$parts < $needed && $parts < 8} {
    set parts [expr {$parts * 2}]
  }
  set count 0
  set index 0
  foreach group [::split_sinks $sinks $parts 0] {
    if {![llength $group]} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $group {
      lassign [::sink_point $iterm] px py
      incr x $px
      incr y $py
    }
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr count
    incr count [::build_tree $group $branch $name sg13g2_buf_4]
    incr index
  }
  return $count
}

set enable [[$block findBTerm scan_en] getNet]
set sinks {}
set doomed {}
::enable_sinks $enable sinks doomed
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $doomed {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
    odb::dbNet_destroy $output
  }
}
# a strong root at the port drives the first level across the block
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] scan_enable_root]
set trunk [odb::dbNet_create $block scan_enable_trunk]
[$root findITerm A] connect $enable
[$root findITerm X] connect $trunk
set port [[$block findBTerm scan_en] getBBox]
$root setLocation [$port xMin] [$port yMin]
$root setPlacementStatus PLACED
set built [::build_tree $sinks $trunk scan_enable_tree]
puts "scan enable: [llength $sinks] loads, [llength $doomed] chain buffers removed, $built tree buffers"
