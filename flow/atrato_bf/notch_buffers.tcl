# Every lane code group and lane reset gets an input buffer beside its notch
# pin, in margin rows made for them once the block is placed. Until then
# the margins stay blocked and hold no rows, so that the placement is that of
# the block without them. A code group takes a delay cell (sg13g2_dlygate4sd3_1, about 0.54 ns
# at the slow corner), because the shift mode budgets its hold from the lane
# clock's edge at the pin while the partition's registers see that clock
# after the partition's own insertion (-0.228 ns unbuffered, runs 25 and 31).
# The lane clocks stay unbuffered, so the buffer adds to the data alone.
# Both nets of each buffer are held untouched: the delay cell gives the
# hold margin, and hold buffers behind it found no free row so near the
# partition pins.
#
# Each lane's window runs from 12 um east of its partition's lane pins to the
# notch edge, in the margin (for u_lane1, at the east end of the channel
# above it). Once the buffers are locked there, the window's blockage goes,
# so that the antenna diodes and pin buffers beside those partition pins
# find rows as well.

namespace eval notch {
  variable code_master sg13g2_dlygate4sd3_1
  variable reset_master sg13g2_buf_2
  variable expected 44
}

# window of each lane in dbu: {x1 y1 x2 y2}
proc ::notch::windows {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set margin [ord::microns_to_dbu $::env(EDGE_MARGIN)]
  set clear [ord::microns_to_dbu 12.0]
  set lane0 [[$block findInst u_lane0] getBBox]
  set lane1 [[$block findInst u_lane1] getBBox]
  set lane2 [[$block findInst u_lane2] getBBox]
  set lane3 [[$block findInst u_lane3] getBBox]
  # the lane pins lie on each partition's north edge, at its east end
  set pins_east [dict create]
  foreach lane {0 1 2 3} {
    set inst [$block findInst u_lane$lane]
    set east {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string match rx_code* $name] || $name in {clk_rx rst_rx_n}} {
        set box [$iterm getBBox]
        if {$east eq "" || [$box xMax] > $east} {
          set east [$box xMax]
        }
      }
    }
    if {$east eq ""} {
      error "notch_buffers: u_lane$lane has no lane pins"
    }
    dict set pins_east $lane $east
  }
  dict set windows 0 [list [expr {[dict get $pins_east 0] + $clear}] [$lane0 yMax] \
    [expr {[$lane0 xMax] + $margin}] [$die yMax]]
  dict set windows 1 [list [expr {[dict get $pins_east 1] + $clear}] [$lane1 yMax] \
    [expr {[$lane1 xMax] + $margin}] [$lane0 yMin]]
  dict set windows 2 [list [expr {[dict get $pins_east 2] + $clear}] [$lane2 yMax] \
    [$lane3 xMin] [expr {[$lane2 yMax] + $margin}]]
  dict set windows 3 [list [expr {[dict get $pins_east 3] + $clear}] [$lane3 yMax] \
    [$die xMax] [expr {[$lane3 yMax] + $margin}]]
  return $windows
}

# Rows for the buffers: three along the north margin from the west channel
# to the notch, for lane 0, and three along the south notch margin from the
# channel beside u_lane1 to the east edge, for lanes 2 and 3 (lane 1's
# buffers use the channel above u_lane1). They are made here, after the
# placement, with their rails drawn by hand, since rows made with the grid
# changed the whole placement (run 34). No strap lies over
# the margins, so each rail runs on to the TopMetal1 straps of the channels
# and the east margin, which are lengthened up to the last rail, and each
# crossing gets a copy of the grid's own via stack.
proc ::notch::margin_rows {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set template [lindex [$block getRows] 0]
  set site [$template getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set origin [[$template getBBox] yMin]
  if {[$template getOrient] ne "R0"} {
    error "notch_buffers: the first row is [$template getOrient], expected R0"
  }
  set margin [ord::microns_to_dbu $::env(EDGE_MARGIN)]
  set gap [ord::microns_to_dbu 2.5]
  set lane0 [[$block findInst u_lane0] getBBox]
  set lane1 [[$block findInst u_lane1] getBBox]
  set lane2 [[$block findInst u_lane2] getBBox]
  set pieces [list \
    [list north [$core xMin] [expr {[$lane0 xMax] + $margin - [ord::microns_to_dbu 4.8]}] \
      [expr {[$lane0 yMax] + $gap}] [$core yMax]] \
    [list south [expr {[$lane1 xMax] + [ord::microns_to_dbu 0.96]}] [$core xMax] \
      [expr {[$lane2 yMax] + $gap}] [expr {[$lane2 yMax] + $margin - [ord::microns_to_dbu 3.78]}]]]

  # rails alternate from VSS at the bottom of the first row
  set metal1 [[[ord::get_db] getTech] findLayer Metal1]
  set half_rail [ord::microns_to_dbu 0.22]
  set rails {}
  set rows 0
  foreach piece $pieces {
    lassign $piece name x1 x2 y1 y2
    set x1 [expr {[$core xMin] + (($x1 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set x2 [expr {[$core xMin] + (($x2 - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {$origin + (($y1 - $origin + $row_height - 1) / $row_height) * $row_height}]
    set made 0
    while {$y + $row_height <= $y2} {
      set index [expr {($y - $origin) / $row_height}]
      set orient [expr {$index % 2 ? "MX" : "R0"}]
      odb::dbRow_create $block ${name}_margin_row_$made $site $x1 $y $orient HORIZONTAL \
        [expr {($x2 - $x1) / $site_width}] $site_width
      lappend rails [list $name [expr {$index % 2 ? "VDD" : "VSS"}] $y $x1 $x2]
      incr made
      set y [expr {$y + $row_height}]
    }
    set index [expr {($y - $origin) / $row_height}]
    lappend rails [list $name [expr {$index % 2 ? "VDD" : "VSS"}] $y $x1 $x2]
    if {$made != 3} {
      error "notch_buffers: $made $name margin rows, expected 3"
    }
    incr rows $made
  }
  foreach rail $rails {
    lassign $rail name net y x1 x2
    set swire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $swire $metal1 $x1 [expr {$y - $half_rail}] $x2 [expr {$y + $half_rail}] FOLLOWPIN
  }

  # one via stack of the grid's own for each net, at a rail crossing
  foreach net {VDD VSS} {
    set stack {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via1_2_3200_440_* [[$box getBlockVia] getName]]} {
          set center [$box getViaXY]
          break
        }
      }
      if {[info exists center]} {
        break
      }
    }
    if {![info exists center]} {
      error "notch_buffers: no rail via stack on $net"
    }
    lassign $center cx cy
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        set bx [expr {([$box xMin] + [$box xMax]) / 2}]
        set by [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          lassign [$box getViaXY] vx vy
          if {$vx == $cx && $vy == $cy} {
            lappend stack [list via [$box getBlockVia] 0 0 0 0]
          }
        } elseif {[$box getWireShapeType] eq "DRCFILL" && abs($bx - $cx) <= 1 && abs($by - $cy) <= 1} {
          lappend stack [list fill [$box getTechLayer] [expr {[$box xMin] - $cx}] [expr {[$box yMin] - $cy}] \
            [expr {[$box xMax] - $cx}] [expr {[$box yMax] - $cy}]]
        }
      }
    }
    unset center
    dict set stacks $net $stack
  }

  # straps within reach of each piece, lengthened to its last rail of their net
  set reach [ord::microns_to_dbu 30.0]
  set over [ord::microns_to_dbu 0.63]
  set crossings 0
  set lengthened 0
  foreach piece $pieces {
    set name [lindex $piece 0]
    foreach net {VDD VSS} {
      set ys {}
      foreach rail $rails {
        lassign $rail rail_piece rail_net y x1 x2
        if {$rail_piece eq $name && $rail_net eq $net} {
          lappend ys $y
          set span [list $x1 $x2]
        }
      }
      set bottom [tcl::mathfunc::min {*}$ys]
      set top [tcl::mathfunc::max {*}$ys]
      lassign $span x1 x2
      set swire [lindex [[$block findNet $net] getSWires] 0]
      foreach strap_swire [[$block findNet $net] getSWires] {
        foreach box [$strap_swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getWireShapeType] ne "STRIPE"} {
            continue
          }
          if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMax] < $bottom - $reach || [$box yMin] > $bottom} {
            continue
          }
          set end [$box yMax]
          if {$end < $top + $over} {
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {$end - $over}] [$box xMax] [expr {$top + $over}] STRIPE
            set end [expr {$top + $over}]
            incr lengthened
          }
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          foreach y $ys {
            if {$y > $end || [::notch::has_via $net $x $y]} {
              continue
            }
            foreach part [dict get $stacks $net] {
              lassign $part kind object dx1 dy1 dx2 dy2
              if {$kind eq "via"} {
                odb::dbSBox_create $swire $object $x $y STRIPE
              } else {
                odb::dbSBox_create $swire $object [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] DRCFILL
              }
            }
            incr crossings
          }
        }
      }
    }
  }
  if {!$crossings} {
    error "notch_buffers: the margin rails meet no strap"
  }
  puts "notch rows: $rows in the margins, [llength $rails] rails, $lengthened straps lengthened, $crossings via stacks"
}

proc ::notch::has_via {net x y} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] vx vy
        if {$vx == $x && $vy == $y} {
          return 1
        }
      }
    }
  }
  return 0
}

# free spans of a row inside [x1, x2), as a list of {start end} in dbu
proc ::notch::taken_spans {row x1 x2} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] && [$ibox xMin] < $x2 && [$ibox xMax] > $x1} {
      lappend spans [list [$ibox xMin] [$ibox xMax]]
    }
  }
  return $spans
}

proc ::notch::buffer_ports {} {
  variable code_master
  variable reset_master
  variable expected
  set block [ord::get_db_block]
  set db [ord::get_db]
  set windows [::notch::windows]
  set count 0
  set buffers {}
  set taken [dict create]

  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^rx([0-3])_code\[[0-9]+\]$} $port -> lane] && ![regexp {^rst_rx([0-3])_n$} $port -> lane]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "notch_buffers: port $port has no net"
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getName] ne "u_lane$lane"} {
      error "notch_buffers: $port does not reach exactly one pin of u_lane$lane"
    }
    set load [lindex $loads 0]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      error "notch_buffers: port $port is not placed"
    }
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set master [$db findMaster [expr {[string match rst_* $port] ? $reset_master : $code_master}]]
    set cell_width [$master getWidth]
    lassign [dict get $windows $lane] wx1 wy1 wx2 wy2

    # nearest free site to the port's pin in the window's rows
    set best {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < $wy1 || [$row_box yMax] > $wy2 || [$row_box xMax] <= $wx1 || [$row_box xMin] >= $wx2} {
        continue
      }
      set key [$row getName]
      if {![dict exists $taken $key]} {
        dict set taken $key [::notch::taken_spans $row $wx1 $wx2]
      }
      set spans [dict get $taken $key]
      set site_width [[$row getSite] getWidth]
      set x_min [expr {max($wx1, [$row_box xMin])}]
      set x_max [expr {min($wx2, [$row_box xMax])}]
      set first [expr {[$row_box xMin] + (($x_min - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
      for {set x $first} {$x + $cell_width <= $x_max} {incr x $site_width} {
        set free 1
        foreach span $spans {
          if {$x < [lindex $span 1] && $x + $cell_width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set distance [expr {abs($x + $cell_width / 2 - $pin_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $row $x]
        }
      }
    }
    if {![llength $best]} {
      error "notch_buffers: no free site for $port in lane $lane's window"
    }
    lassign $best distance row x
    dict lappend taken [$row getName] [list $x [expr {$x + $cell_width}]]

    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $master notch_buffer_$name]
    set inner [odb::dbNet_create $block notch_$name]
    $net setDoNotTouch 0
    $load disconnect
    $load connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [[$row getBBox] yMin]
    $buffer setPlacementStatus LOCKED
    $net setDoNotTouch 1
    $inner setDoNotTouch 1
    lappend buffers $buffer
    incr count
  }
  if {$count != $expected} {
    error "notch_buffers: $count lane ports buffered, expected $expected"
  }

  # global_connect skips cells that are held untouched
  global_connect
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  puts "notch buffers: $count lane ports buffered beside their pins"
}

# rectangle minus holes, as rectangles
proc ::notch::subtract {rect holes} {
  lassign $rect x1 y1 x2 y2
  set inside {}
  set ys [list $y1 $y2]
  foreach hole $holes {
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
      continue
    }
    set hole [list [expr {max($x1, $hx1)}] [expr {max($y1, $hy1)}] [expr {min($x2, $hx2)}] [expr {min($y2, $hy2)}]]
    lappend inside $hole
    lappend ys [lindex $hole 1] [lindex $hole 3]
  }
  set ys [lsort -integer -unique $ys]
  set pieces {}
  for {set i 0} {$i + 1 < [llength $ys]} {incr i} {
    set ya [lindex $ys $i]
    set yb [lindex $ys [expr {$i + 1}]]
    set cuts {}
    foreach hole $inside {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hy1 <= $ya && $hy2 >= $yb} {
        lappend cuts [list $hx1 $hx2]
      }
    }
    set x $x1
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx1 cx2
      if {$cx1 > $x} {
        lappend pieces [list $x $ya $cx1 $yb]
      }
      set x [expr {max($x, $cx2)}]
    }
    if {$x < $x2} {
      lappend pieces [list $x $ya $x2 $yb]
    }
  }
  return $pieces
}

# the hard blockages over the margins, rebuilt without the lane windows
proc ::notch::open_windows {} {
  set block [ord::get_db_block]
  set holes [dict values [::notch::windows]]
  set hard {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
  if {[llength $hard] != 3} {
    error "notch_buffers: [llength $hard] hard blockages over the margins, expected 3"
  }
  set count 0
  foreach rect $hard {
    foreach piece [::notch::subtract $rect $holes] {
      odb::dbBlockage_create $block {*}$piece
      incr count
    }
  }
  puts "notch windows: 4 opened, the margins' 3 blockages rebuilt as $count"
}
