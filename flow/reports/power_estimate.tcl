proc fail {message} {
  puts "power_estimate: $message"
  puts "POWER ESTIMATE FAIL"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  set path $::env($name)
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name $path is missing or empty"
  }
  return $path
}

# netlist
# Cells without a signal pin (fill, decap, tap) are left out. Every other
# cell stays, so that the flops, clock gates and antenna diodes that the
# parasitics name are simulated.
if {$::env(POWER_STEP) eq "netlist"} {
  read_db [input_file POWER_DB]
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $::env(POWER_LEVEL)} {
    fail "no $::env(POWER_LEVEL) block in $::env(POWER_DB)"
  }

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(POWER_NETLIST)

  set counts {}
  foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {$master ni $physical} {
      dict incr counts $master
    }
  }
  set scan_flops 0
  set clock_gates 0
  set cells 0
  dict for {master count} $counts {
    incr cells $count
    if {[string match sg13g2_sdf* $master]} {
      incr scan_flops $count
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      incr clock_gates $count
    }
  }
  set written [exec grep -c -E {^ *sg13g2_sdf} $::env(POWER_NETLIST)]
  set written_gates [exec sh -c "grep -c -E '^ *sg13g2_s?lgcp' $::env(POWER_NETLIST) || true"]
  puts "power_estimate: $cells cells written, [llength $physical] physical masters left out"
  puts "power_estimate: scan flops $scan_flops in the database, $written in the netlist"
  puts "power_estimate: clock gates $clock_gates in the database, $written_gates in the netlist"
  if {$scan_flops == 0 || $written != $scan_flops || $written_gates != $clock_gates} {
    fail "scan flops or clock gates lost in the netlist"
  }
  puts "POWER NETLIST PASS"
  exit 0
}

# power at the typical corner
foreach library $::env(POWER_LIBS) {
  if {![file isfile $library]} {
    fail "library $library is missing"
  }
  read_liberty $library
}
read_db [input_file POWER_DB]
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $::env(POWER_LEVEL)} {
  fail "no $::env(POWER_LEVEL) block in $::env(POWER_DB)"
}
read_sdc [input_file POWER_SDC]
sta::set_thread_count $::env(POWER_THREADS)

if {$::env(POWER_SPEF) ne ""} {
  read_spef [input_file POWER_SPEF]
  set parasitics "extracted, $::env(POWER_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "power_estimate: parasitics from $parasitics"

# activity
# A flattened netlist names its cells after the old hierarchy (u_config/x),
# and the SAIF reader takes no slash inside a name. Those names are split
# into nested instances, which the reader joins back into the same path,
# and wires named with a slash are dropped, since only pins are annotated.
# Verilator also lists the package and empty scopes of the other copies
# beside the scope, and names the kit's primitives $unnamedudp, which the
# reader cannot parse, so all of those are dropped.
set saif [input_file POWER_SAIF]
set nested $::env(POWER_NESTED)
set scope_path [split $::env(POWER_SCOPE) /]
set input [open $saif]
set output [open $nested w]
set open_scopes {}
set instances 0
set skipped_from 0
while {[gets $input line] >= 0} {
  set text [string trim $line]
  set depth [llength $open_scopes]
  set keep [expr {$skipped_from == 0}]
  if {[regexp {^\(INSTANCE (\S+)$} $text -> name]} {
    if {$keep && ([string index $name 0] eq "\$" ||
        ($instances < [llength $scope_path] && $name ne [lindex $scope_path $instances]))} {
      set skipped_from [expr {$depth + 1}]
      set keep 0
    }
    set parts [split $name /]
    if {$keep} {
      foreach part $parts {
        puts $output "(INSTANCE $part"
      }
    }
    lappend open_scopes [llength $parts]
    incr instances
  } elseif {$text eq ")"} {
    if {$depth == 0} {
      fail "unbalanced SAIF $saif at: $line"
    }
    if {$keep} {
      puts $output [string repeat ")" [expr {max(1, [lindex $open_scopes end])}]]
    }
    if {$depth == $skipped_from} {
      set skipped_from 0
    }
    if {[lindex $open_scopes end] > 0} {
      incr instances -1
    }
    set open_scopes [lrange $open_scopes 0 end-1]
  } elseif {[regexp {^\((\S+) \(T0 } $text -> name]} {
    if {$keep && [string first / $name] < 0} {
      puts $output $text
    }
  } else {
    if {[regexp -all {\(} $text] > [regexp -all {\)} $text]} {
      lappend open_scopes 0
    }
    if {$keep} {
      puts $output $text
    }
  }
}
close $input
close $output
if {$open_scopes ne {}} {
  fail "SAIF $saif ends inside a scope"
}

read_saif -scope $::env(POWER_SCOPE) $nested
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set pins 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+([0-9]+)$} $line -> origin count]} {
    incr pins $count
    if {$origin eq "saif"} {
      set annotated $count
    }
  } elseif {[string trim $line] ne ""} {
    fail "unexpected line in the annotation report: $line"
  }
}
if {$pins == 0} {
  fail "no pins in the annotation report"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "power_estimate: activity from the simulation on %d of %d pins (%.1f%%)" $annotated $pins $share]
puts $annotation

# power report
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
set groups {}
foreach line [split $report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s} $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    fail "report_power has no $group line"
  }
}

set result [open $::env(POWER_REPORT) w]
puts $result "level $::env(POWER_LEVEL), database $::env(POWER_DB), typical corner"
puts $result "parasitics: $parasitics"
puts $result [format "activity: %s, scope %s, %d of %d pins (%.1f%%)" $saif $::env(POWER_SCOPE) $annotated $pins $share]
puts $result [format "%-14s %10s %10s %10s %10s" group internal switching leakage total]
foreach group {Clock Sequential Combinational Macro Pad Total} {
  set values {}
  foreach value [dict get $groups $group] {
    lappend values [format %.3f [expr {$value * 1e3}]]
  }
  puts $result [format "%-14s %10s %10s %10s %10s  mW" [string tolower $group] {*}$values]
}
close $result
set result [open $::env(POWER_REPORT)]
foreach line [split [string trimright [read $result]] \n] {
  puts "power_estimate: $line"
}
close $result

if {$share < $::env(POWER_MINIMUM)} {
  fail [format "only %.1f%% of the pins have activity from the simulation, %s%% needed" $share $::env(POWER_MINIMUM)]
}
puts "POWER ESTIMATE PASS"
