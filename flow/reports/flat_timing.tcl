set report_name flat_timing
source [file join [file dirname [file normalize [info script]]] flat_session.tcl]
set report_file [setting REPORT_FILE]
set digits 3

# endpoint slacks by path group, from report_checks -format end
proc endpoint_slacks {path_delay args} {
  global digits
  set slacks {}
  set group ""
  foreach line [report_lines report_checks -path_delay $path_delay -format end -digits $digits {*}$args] {
    if {[regexp {^(max_delay/setup|min_delay/hold) group (.+)$} $line -> check group]} {
      dict set slacks $group {}
    } elseif {[regexp {^\s+Required\s+Actual$} $line] || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line]
        || [regexp {^-+$} $line] || $line eq "No paths found."} {
    } elseif {[regexp {^(\S+)(?: \([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
        $line -> endpoint required actual slack status] && $group ne ""} {
      dict lappend slacks $group [list $endpoint $slack]
    } else {
      unparsed $line
    }
  }
  return $slacks
}

# one figure from report_tns or report_worst_slack
proc total_figure {command path_delay label} {
  global digits
  set lines [report_lines $command -$path_delay -digits $digits]
  if {[llength $lines] != 1 || ![regexp "^$label $path_delay (-?\[0-9.\]+)\$" [lindex $lines 0] -> value]} {
    unparsed [join $lines " / "]
  }
  return $value
}

proc summary_paths {args} {
  global digits
  set paths {}
  foreach line [report_lines report_checks -format summary -digits $digits {*}$args] {
    if {[regexp {^Startpoint\s+Endpoint\s+Slack$} $line] || [regexp {^-+$} $line] || $line eq "No paths found."} {
    } elseif {[regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+)$} $line -> from to slack]} {
      lappend paths [list $slack $from $to]
    } else {
      unparsed $line
    }
  }
  return [lsort -real -index 0 $paths]
}

# setup and hold by clock group
set table {}
set failures {}
foreach {check path_delay} {setup max hold min} {
  set worst [endpoint_slacks $path_delay -group_path_count 1]
  set failing [endpoint_slacks $path_delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set endpoint_worst {}
  dict for {group paths} $worst {
    set wns [lindex $paths 0 1]
    set tns 0.0
    set count 0
    if {[dict exists $failing $group]} {
      foreach path [dict get $failing $group] {
        lassign $path endpoint slack
        if {$slack >= 0} {
          continue
        }
        set tns [expr {$tns + $slack}]
        incr count
        if {![dict exists $endpoint_worst $endpoint] || $slack < [dict get $endpoint_worst $endpoint]} {
          dict set endpoint_worst $endpoint $slack
        }
      }
    }
    dict set table $group $check [list $wns $tns $count]
    if {$wns < 0} {
      lappend failures "$check $group"
    }
  }

  # An endpoint can fail in two groups, so the design's totals are checked
  # against the worst slack of each endpoint.
  set total_tns [tcl::mathop::+ 0.0 {*}[dict values $endpoint_worst]]
  set reported_tns [total_figure report_tns $path_delay tns]
  if {abs($reported_tns - $total_tns) > 0.001 * [dict size $endpoint_worst] + 0.002} {
    cannot_run "$check TNS over the groups' endpoints is [format %.3f $total_tns], report_tns gives $reported_tns"
  }
  set worst_slack [total_figure report_worst_slack $path_delay "worst slack"]
  set group_worst [tcl::mathfunc::min {*}[lmap paths [dict values $worst] {lindex $paths 0 1}]]
  if {abs($worst_slack - $group_worst) > 0.0015} {
    cannot_run "$check worst slack of the groups is $group_worst, report_worst_slack gives $worst_slack"
  }
}

# Paths between clocks without a common period must all be bounded by an
# exception, because the search has no edge to time them against.
set unbounded {}
foreach pair [dict keys $unrelated_clocks] {
  foreach {from to} [list {*}$pair {*}[lreverse $pair]] {
    foreach path_delay {max min} {
      set groups [endpoint_slacks $path_delay -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
      foreach group [dict keys $groups] {
        if {$group ni {"path delay" asynchronous}} {
          lappend unbounded "$path_delay $from to $to in $group"
        }
      }
    }
  }
}
if {[llength $unbounded]} {
  lappend failures "paths between unrelated clocks without a bound: [join $unbounded {, }]"
}

# paths across a partition boundary
set boundary [get_pins -of_objects [get_cells $partitions]]
set boundary_setup [lrange [summary_paths -path_delay max -through $boundary -group_path_count 5 -sort_by_slack] 0 4]
set boundary_hold [lrange [summary_paths -path_delay min -through $boundary -group_path_count 5 -sort_by_slack] 0 4]

# unconstrained endpoints and the other setup checks
set setup_problems {}
set unconstrained {}
set heading ""
foreach line [report_lines check_setup -verbose] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count heading]} {
    dict set setup_problems $heading $count
  } elseif {[regexp {^  (\S.*)$} $line -> item] && $heading ne ""} {
    if {[string match *unconstrained* $heading]} {
      lappend unconstrained $item
    }
  } else {
    unparsed $line
  }
}
dict for {heading count} $setup_problems {
  lappend failures "$count $heading"
}

# report
set text "Flat timing of atrato_bf, mode $mode, corner $corner\n\n"
append text "top netlist        $top_netlist\n"
append text "partition netlist  $partition_netlist\n"
append text "top SPEF           $top_spef\n"
append text "partition SPEF     $partition_spef\n\n"
set columns "%-16s %10s %12s %8s %10s %12s %8s\n"
append text [format $columns group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
dict for {group checks} $table {
  set row [list $group]
  foreach check {setup hold} {
    if {[dict exists $checks $check]} {
      lassign [dict get $checks $check] wns tns count
      lappend row [format %.3f $wns] [format %.3f $tns] $count
    } else {
      lappend row - - -
    }
  }
  append text [format $columns {*}$row]
}
append text "\nSlacks are in ns. The asynchronous group holds recovery and removal checks.\n"

foreach {check paths} [list setup $boundary_setup hold $boundary_hold] {
  append text "\nWorst $check paths across a partition boundary\n"
  if {![llength $paths]} {
    append text "  none\n"
  }
  foreach path $paths {
    append text [format "%10.3f  %s\n            to %s\n" {*}$path]
  }
}

append text "\nUnconstrained endpoints: [llength $unconstrained]\n"
foreach item [lrange $unconstrained 0 19] {
  append text "  $item\n"
}
if {[llength $unconstrained] > 20} {
  append text "  and [expr {[llength $unconstrained] - 20}] more\n"
}
dict for {heading count} $setup_problems {
  if {![string match *unconstrained* $heading]} {
    append text "check_setup: $count $heading\n"
  }
}
if {[dict size $unrelated_clocks]} {
  append text "Clocks without a common period: [join [dict keys $unrelated_clocks] {, }]\n"
  append text "Paths between them outside an exception: [llength $unbounded]\n"
}
set exceptions [lsort -unique [lmap entry $skipped_exceptions {lindex $entry 1}]]
if {[llength $exceptions]} {
  append text "\nPartition exceptions from partition ports, left to the top's own bound:\n"
  foreach exception $exceptions {
    append text "  $exception\n"
  }
}

if {[llength $failures]} {
  append text "\nFLAT TIMING FAIL: [join $failures {, }]\n"
} else {
  append text "\nFLAT TIMING PASS\n"
}
write_report $report_file $text
exit [expr {[llength $failures] ? 1 : 0}]
