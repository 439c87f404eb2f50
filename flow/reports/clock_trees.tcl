set report_name clock_trees
source [file join [file dirname [file normalize [info script]]] flat_session.tcl]
set report_file [setting REPORT_FILE]

# tree, clock, scopes, insertion limit and skew limits (level, block-wide)
set trees {
  core  clk_core {u_lane0 u_lane1 u_lane2 u_lane3 top} 5.1 0.6 0.8
  lane0 clk_rx0  {u_lane0 top} 4.6 0.5 0.5
  lane1 clk_rx1  {u_lane1 top} 4.6 0.5 0.5
  lane2 clk_rx2  {u_lane2 top} 4.6 0.5 0.5
  lane3 clk_rx3  {u_lane3 top} 4.6 0.5 0.5
}

# Insertion is the late arrival of the clock's rising edge at the pin, with
# the SDC's derates. report_clock_skew is not used, because on this kit it
# has read 1.1 ns where the registers' arrivals spread by 0.35 ns.
proc insertion {pin clock} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set found [expr {max([$path arrival], $found eq "" ? -1.0 : $found)}]
    }
  }
  $paths finish
  if {$found eq ""} {
    cannot_run "no propagated rising edge of $clock at [get_full_name $pin]"
  }
  return [expr {$found * 1e9}]
}

sta::worst_slack_cmd max
set rows {}
set failures {}
foreach {tree clock scopes insertion_limit level_limit block_limit} $trees {
  set arrivals {}
  set srams 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict lappend arrivals [partition_of $pin] [insertion $pin $clock]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
      incr srams
    }
  }
  if {$clock eq "clk_core" && $srams != 16} {
    cannot_run "$srams SRAM clock pins on clk_core, 16 expected"
  }
  foreach scope [dict keys $arrivals] {
    if {$scope ni $scopes} {
      cannot_run "$clock reaches registers in $scope"
    }
  }
  if {![dict size $arrivals]} {
    cannot_run "$clock reaches no register"
  }

  set block {}
  foreach scope $scopes {
    if {![dict exists $arrivals $scope]} {
      continue
    }
    lappend rows [list $tree $scope [dict get $arrivals $scope] $insertion_limit $level_limit]
    lappend block {*}[dict get $arrivals $scope]
  }
  if {[dict size $arrivals] > 1} {
    lappend rows [list $tree block $block $insertion_limit $block_limit]
  }
}

set text "Clock trees of atrato_bf, mode $mode, corner $corner\n\n"
set columns "%-6s %-8s %6s %9s %9s %7s %13s  %s\n"
append text [format $columns tree scope pins "min (ns)" "max (ns)" skew target result]
foreach row $rows {
  lassign $row tree scope values insertion_limit skew_limit
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set skew [expr {$high - $low}]
  set met [expr {$high <= $insertion_limit && $skew <= $skew_limit}]
  if {!$met} {
    lappend failures "$tree $scope"
  }
  append text [format $columns $tree $scope [llength $values] [format %.3f $low] [format %.3f $high] \
    [format %.3f $skew] [format "%.1f / %.1f" $insertion_limit $skew_limit] [expr {$met ? "met" : "missed"}]]
}
append text "\nInsertion is the late arrival of the rising edge from the clock port at each\n"
append text "register and SRAM clock pin, and skew its spread in the scope. Targets are\n"
append text "insertion / skew in ns.\n"

if {[llength $failures]} {
  append text "\nCLOCK TREES FAIL: [join $failures {, }]\n"
} else {
  append text "\nCLOCK TREES PASS\n"
}
write_report $report_file $text
exit [expr {[llength $failures] ? 1 : 0}]
