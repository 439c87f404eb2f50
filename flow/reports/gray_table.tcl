set report_name gray_table
set reports_dir [file dirname [file normalize [info script]]]
set scope partition
if {[info exists ::env(GRAY_SCOPE)]} {
  set scope $::env(GRAY_SCOPE)
}

# partition alone, or every copy in the flat block
if {$scope eq "flat"} {
  source $reports_dir/flat_session.tcl
  set copies $partitions
  set design "atrato_bf flat, arrivals from the block's clock ports"
} else {
  source $reports_dir/common.tcl
  if {$scope ne "partition"} {
    cannot_run "GRAY_SCOPE is $scope, not partition or flat"
  }
  set partition_netlist [input_file PARTITION_NETLIST]
  set partition_spef [input_file PARTITION_SPEF]
  read_verilog $partition_netlist
  if {[catch {link_design -no_black_boxes lane_partition} message] || ![sta::network_is_linked]} {
    cannot_run "lane_partition does not link"
  }
  read_spef $partition_spef
  check_annotation [list $partition_spef]
  set ::clock_tree_built 1
  if {[catch {read_sdc $project_dir/constraints/lane_partition.$mode.sdc} message]} {
    cannot_run "lane_partition.$mode.sdc: $message"
  }
  set_propagated_clock [all_clocks]
  set copies {{}}
  set design "lane_partition, arrivals from the partition's clock ports"
}
set report_file [setting REPORT_FILE]
set spread_limit 2.5
set delay_limit 5.0

# bus, Gray and binary pointer registers, synchronizer, launching and
# capturing port
set buses {
  write u_elastic_buffer/wr_gray u_elastic_buffer/wr_binary u_elastic_buffer/u_wr_gray_sync clk_rx clk_core
  read u_elastic_buffer/rd_gray u_elastic_buffer/rd_binary u_elastic_buffer/u_rd_gray_sync clk_core clk_rx
}

proc clock_of {copy port} {
  if {$copy ne "" && $port eq "clk_rx"} {
    return clk_rx[string index $copy end]
  }
  return $port
}

# latest arrival at a pin from a clock's rising edge, data or clock
proc latest_arrival {pin clock} {
  set found ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> name] && $name eq $clock} {
        set found [expr {$found eq "" ? [$path arrival] : max($found, [$path arrival])}]
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    cannot_run "no arrival from $clock at [get_full_name $pin]"
  }
  return [expr {$found * 1e9}]
}

# worst path into one synchronizer input: its startpoint, delay and slack
proc bit_path {pin} {
  set startpoints {}
  foreach line [report_lines report_checks -path_delay max -to $pin -format summary -digits 3] {
    if {[regexp {^Startpoint\s+Endpoint\s+Slack$} $line] || [regexp {^-+$} $line]} {
    } elseif {[regexp {^(\S+) \([^)]*\)\s+\S+ \([^)]*\)\s+-?[0-9.]+$} $line -> from]} {
      lappend startpoints $from
    } else {
      unparsed $line
    }
  }
  set group ""
  set delays {}
  foreach line [report_lines report_checks -path_delay max -to $pin -format end -digits 3] {
    if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
    } elseif {[regexp {^\s+Required\s+Actual$} $line] || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line]
        || [regexp {^-+$} $line]} {
    } elseif {[regexp {^\S+ \([^)]*\)\s+-?[0-9.]+\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
        $line -> actual slack]} {
      lappend delays [list $actual $slack]
    } else {
      unparsed $line
    }
  }
  if {[llength $startpoints] != 1 || [llength $delays] != 1} {
    cannot_run "no single timed path into [get_full_name $pin]"
  }
  if {$group ne "path delay"} {
    cannot_run "[get_full_name $pin] is timed in group $group, not by its set_max_delay"
  }
  return [list [lindex $startpoints 0] {*}[lindex $delays 0]]
}

sta::worst_slack_cmd max
set rows {}
set bit_rows {}
set failures {}
foreach copy $copies {
  set prefix [expr {$copy eq "" ? "" : "$copy/"}]
  foreach {bus source binary sync launch_port capture_port} $buses {
    set launch [clock_of $copy $launch_port]
    set capture [clock_of $copy $capture_port]

    # the five first stages, one for each bit
    set inputs {}
    foreach pin [get_pins -quiet $prefix$sync/stage1*/D] {
      if {![regexp {/stage1\[([0-9]+)\][^/]*/D$} [get_full_name $pin] -> bit] || [dict exists $inputs $bit]} {
        cannot_run "unexpected synchronizer input [get_full_name $pin]"
      }
      dict set inputs $bit $pin
    }
    if {[lsort -integer [dict keys $inputs]] ne {0 1 2 3 4}} {
      cannot_run "$prefix$sync has first stages for bits {[lsort -integer [dict keys $inputs]]}, not 0 to 4"
    }

    set arrivals {}
    set delays {}
    set slacks {}
    foreach bit {0 1 2 3 4} {
      set pin [dict get $inputs $bit]
      # Synthesis merges the top Gray bit with the equal top binary bit, so
      # that bit may start at the binary register. Any other bit that does
      # is encoded in logic after its register, which is a crossing fault.
      lassign [bit_path $pin] startpoint delay slack
      set registers [list $prefix$source]
      if {$bit == 4} {
        lappend registers $prefix$binary
      }
      set known 0
      foreach register $registers {
        if {[string match "$register\\\[$bit\\\]*" $startpoint]} {
          set known 1
        }
      }
      if {!$known} {
        cannot_run "bit $bit of $prefix$sync starts at $startpoint, not at [join $registers { or }]\[$bit\]"
      }
      lappend arrivals [latest_arrival $pin $launch]
      lappend delays $delay
      lappend slacks $slack
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set delay [tcl::mathfunc::max {*}$delays]
    set slack [tcl::mathfunc::min {*}$slacks]
    set met [expr {$spread <= $spread_limit && $delay <= $delay_limit && $slack >= 0}]
    if {!$met} {
      lappend failures "$prefix$bus"
    }

    # clock arrival at the copy's own clock pin, from the block's port
    set entry -
    if {$copy ne ""} {
      set loads {}
      foreach pin [get_pins -quiet -of_objects [get_nets $prefix$launch_port]] {
        if {![get_property $pin is_hierarchical]} {
          lappend loads [latest_arrival $pin $launch]
        }
      }
      if {![llength $loads]} {
        cannot_run "no load on $prefix$launch_port"
      }
      set entry [format %.3f [tcl::mathfunc::max {*}$loads]]
    }

    lappend bit_rows [list [expr {$copy eq "" ? "-" : $copy}] $bus {*}[lmap arrival $arrivals {format %.3f $arrival}] \
      [format %.3f $delay]]
    lappend rows [list [expr {$copy eq "" ? "-" : $copy}] $bus $launch $capture $entry \
      [format %.3f [tcl::mathfunc::min {*}$arrivals]] [format %.3f [tcl::mathfunc::max {*}$arrivals]] \
      [format %.3f $spread] [format %.3f $delay] [format %.3f $slack] [expr {$met ? "met" : "missed"}]]
  }
}

set text "Gray pointer buses, corner $corner\n$design\n\n"
set columns "%-8s %-6s %-8s %-8s %8s %8s %8s %7s %7s %7s  %s\n"
append text [format $columns copy bus from to "at pin" "first" "last" spread delay slack result]
foreach row $rows {
  append text [format $columns {*}$row]
}
append text "\nArrival of each bit at its first synchronizer stage\n\n"
set bit_columns "%-8s %-6s %8s %8s %8s %8s %8s %7s\n"
append text [format $bit_columns copy bus "bit 0" "bit 1" "bit 2" "bit 3" "bit 4" delay]
foreach row $bit_rows {
  append text [format $bit_columns {*}$row]
}
append text "\nTimes are in ns. Arrivals are the latest at each bit's first synchronizer\n"
append text "stage, launched by the pointer register's clock, and the spread is the last\n"
append text "minus the first (limit $spread_limit). The delay runs from the pointer register's clock\n"
append text "pin to that stage without clock latency (limit $delay_limit), and the slack is that of\n"
append text "the set_max_delay. In the flat block, \"at pin\" is the latest arrival of the\n"
append text "launching clock at the cells behind the partition's clock pin.\n"

if {[llength $failures]} {
  append text "\nGRAY TABLE FAIL: [join $failures {, }]\n"
} else {
  append text "\nGRAY TABLE PASS\n"
}
write_report $report_file $text
exit [expr {[llength $failures] ? 1 : 0}]
