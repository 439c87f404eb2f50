# Every lane code group and lane reset gets an input buffer in the notch
# margin beside its pin, ahead of the partition's lane pin. The lane clocks
# stay unbuffered, so the data's buffer and the hold repair behind it add to
# the data's delay alone. The buffers are fixed before global placement.
proc ::notch_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set cell_width [$master getWidth]
  set search [ord::microns_to_dbu 60.0]
  set occupied [dict create]
  set count 0

  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match rx*_code* $port] && ![string match rst_rx*_n $port]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "notch_buffers: port $port has no net"
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      error "notch_buffers: $port does not reach exactly one partition pin"
    }
    set load [lindex $loads 0]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      error "notch_buffers: port $port is not placed"
    }
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # nearest free site in any row within reach of the pin
    set best {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set row_y [$row_box yMin]
      set dy [expr {abs(($row_y + [$row_box yMax]) / 2 - $pin_y)}]
      if {$dy > $search || [$row_box xMax] < $pin_x - $search || [$row_box xMin] > $pin_x + $search} {
        continue
      }
      set site_width [[$row getSite] getWidth]
      set row_name [$row getName]
      set taken [expr {[dict exists $occupied $row_name] ? [dict get $occupied $row_name] : {}}]
      set start [expr {$pin_x - $cell_width / 2 - [$row_box xMin]}]
      set start [expr {[$row_box xMin] + max(0, $start / $site_width) * $site_width}]
      for {set step 0} {$step < 400} {incr step} {
        set found {}
        foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
          if {$x < [$row_box xMin] || $x + $cell_width > [$row_box xMax]} {
            continue
          }
          set free 1
          foreach span $taken {
            if {$x < [lindex $span 1] && $x + $cell_width > [lindex $span 0]} {
              set free 0
            }
          }
          if {$free} {
            set found $x
            break
          }
        }
        if {$found ne ""} {
          set distance [expr {abs($found + $cell_width / 2 - $pin_x) + $dy}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $row $found $row_y]
          }
          break
        }
      }
    }
    if {![llength $best]} {
      error "notch_buffers: no free row site within 60 um of $port"
    }
    lassign $best distance row x y
    dict lappend occupied [$row getName] [list $x [expr {$x + $cell_width}]]

    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $master notch_buffer_$name]
    set buffered [odb::dbNet_create $block notch_$name]
    $net setDoNotTouch 0
    $load disconnect
    $load connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus LOCKED
    incr count
  }
  if {$count != 44} {
    error "notch_buffers: $count lane ports buffered, expected 44"
  }
  global_connect
  puts "notch buffers: $count placed beside their pins"
}

# hard blockages over the notch margins, leaving the lane ports' buffers free
proc ::block_notch_margins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set lane0 [[$block findInst u_lane0] getBBox]
  set lane1 [[$block findInst u_lane1] getBBox]
  set lane2 [[$block findInst u_lane2] getBBox]
  set margin [ord::microns_to_dbu $::env(NOTCH_MARGIN)]
  set notch_x [expr {[$lane0 xMax] + $margin}]
  set notch_y [expr {[$lane2 yMax] + $margin}]
  set x1 [$lane1 xMax]
  set y1 [$lane2 yMax]

  # one window around each lane's buffers
  set windows [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^notch_buffer_(?:rst_)?rx(\d)} [$inst getName] -> lane]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $windows $lane]} {
      lassign [dict get $windows $lane] wx1 wy1 wx2 wy2
      dict set windows $lane [list [expr {min($wx1, [$box xMin])}] [expr {min($wy1, [$box yMin])}] \
        [expr {max($wx2, [$box xMax])}] [expr {max($wy2, [$box yMax])}]]
    } else {
      dict set windows $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $windows] != 4} {
    error "notch_buffers: buffers of [dict size $windows] lanes found, expected 4"
  }

  # Each window keeps 10 um of free rows around the buffers for the scan
  # ports' pin buffers and the antenna diodes beside the lane pins.
  set room [ord::microns_to_dbu 10.0]
  dict for {lane window} $windows {
    lassign $window wx1 wy1 wx2 wy2
    if {$lane in {0 1}} {
      set window [list [expr {max($x1, $wx1 - $room)}] [expr {$wy1 - $room}] \
        [expr {min($notch_x, $wx2 + $room)}] [expr {min([$die yMax], $wy2 + $room)}]]
    } else {
      set window [list [expr {$wx1 - $room}] [expr {max($y1, $wy1 - $room)}] \
        [expr {min([$die xMax], $wx2 + $room)}] [expr {min($notch_y, $wy2 + $room)}]]
    }
    dict set windows $lane $window
  }

  odb::dbBlockage_create $block $notch_x $notch_y [$die xMax] [$die yMax]
  set count 1
  # west margin, cut across at the windows of lanes 0 and 1
  set y $y1
  foreach lane {1 0} {
    lassign [dict get $windows $lane] wx1 wy1 wx2 wy2
    if {$wx1 < $x1 || $wx2 > $notch_x} {
      error "notch_buffers: lane $lane's buffers lie outside the west notch margin"
    }
    odb::dbBlockage_create $block $x1 $y $notch_x $wy1
    odb::dbBlockage_create $block $x1 $wy1 $wx1 $wy2
    odb::dbBlockage_create $block $wx2 $wy1 $notch_x $wy2
    set y $wy2
    incr count 3
  }
  odb::dbBlockage_create $block $x1 $y $notch_x [$die yMax]
  # south margin, cut along at the windows of lanes 2 and 3
  set x $notch_x
  foreach lane {2 3} {
    lassign [dict get $windows $lane] wx1 wy1 wx2 wy2
    if {$wy1 < $y1 || $wy2 > $notch_y} {
      error "notch_buffers: lane $lane's buffers lie outside the south notch margin"
    }
    odb::dbBlockage_create $block $x $y1 $wx1 $notch_y
    odb::dbBlockage_create $block $wx1 $y1 $wx2 $wy1
    odb::dbBlockage_create $block $wx1 $wy2 $wx2 $notch_y
    set x $wx2
    incr count 3
  }
  odb::dbBlockage_create $block $x $y1 [$die xMax] $notch_y
  puts "notch margins: [expr {$count + 2}] blockages around the buffers of 4 lanes"
}
