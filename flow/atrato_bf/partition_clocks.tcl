# Core clock pins of the four partitions brought to one arrival.
#
# The tree builder gives each partition pin a leaf of its own but does not
# balance the leaves against each other. In run 21 the trunk reached
# u_lane0's pin, at the far end of the west channel, 0.57 ns after u_lane3's
# at the slow corner, and the core tree's block-wide skew was 1.051 ns
# against 0.8 ns, although each partition (0.478 ns) and the top (0.293 ns)
# met 0.6 ns. Every partition has the same tree inside, so equal pin
# arrivals leave the block-wide skew at about the partition's own skew
# plus the spread between the partitions and the top's registers.
#
# After the tree is built and before timing is repaired, each pin that is
# early against the latest one gets clock buffers, one at a time, placed
# beside the pin, until it is within 60 ps of the latest pin that has none.
# The repair that follows then sees the new launch and capture times at the
# partition boundary.
proc ::balance_partition_clocks {} {
  set block [ord::get_db_block]
  set cell sg13g2_buf_16
  set step 0.06
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane_partition"} {
      lappend pins [$inst getName]/clk_core
    }
  }
  if {[llength $pins] != 4} {
    error "partition_clocks: found [llength $pins] partition clock pins, expected 4"
  }
  set added 0
  set buffered [dict create]
  for {set round 0} {$round < 30} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach name $pins {
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$arrival eq "" || ![string is double $arrival]} {
        error "partition_clocks: no arrival at $name"
      }
      dict set arrivals $name $arrival
    }
    # the target is the latest pin that has no buffer of its own, so that an
    # overshoot does not set the others chasing it
    set natural {}
    dict for {name arrival} $arrivals {
      if {![dict exists $buffered $name]} {
        lappend natural $arrival
      }
    }
    if {![llength $natural]} {
      error "partition_clocks: every pin has been delayed"
    }
    set latest [tcl::mathfunc::max {*}$natural]
    puts "partition_clocks: round $round, arrivals [dict map {k v} $arrivals {format %.3f $v}]"
    set inserted 0
    dict for {name arrival} $arrivals {
      if {$latest - $arrival <= $step} {
        continue
      }
      set pin [get_pins $name]
      set iterm [$block findITerm $name]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "partition_clocks: $name has no shape"
      }
      # the core-side pins lie on the partition's south edge
      set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 6.0}]]
      set base [string map {/ _} $name]
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location $location -buffer_name partition_clock_${base}_$added \
        -net_name partition_clock_${base}_$added
      dict set buffered $name 1
      incr added
      incr inserted
    }
    if {!$inserted} {
      puts "partition_clocks: $added buffers, pins within $step ns of $latest ns"
      return $added
    }
  }
  error "partition_clocks: pins still apart after 30 rounds"
}

