proc cannot_run {message} {
  puts "power_breakdown: $message"
  puts "POWER BREAKDOWN FAIL"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

proc input_file {name path} {
  if {![file isfile $path] || [file size $path] == 0} {
    cannot_run "$name $path is missing or empty"
  }
  return $path
}

set db [input_file BREAKDOWN_DB [setting BREAKDOWN_DB]]
set spef [setting BREAKDOWN_SPEF]
if {$spef ne "none"} {
  input_file BREAKDOWN_SPEF $spef
}
set activity [input_file BREAKDOWN_ACTIVITY [setting BREAKDOWN_ACTIVITY]]
set sdc [input_file BREAKDOWN_SDC [setting BREAKDOWN_SDC]]
set reference [input_file BREAKDOWN_REFERENCE [setting BREAKDOWN_REFERENCE]]
set report_file [setting REPORT_FILE]
set libraries [setting BREAKDOWN_LIBS]
foreach library $libraries {
  input_file BREAKDOWN_LIBS $library
}
if {[info exists ::env(REPORT_THREADS)]} {
  sta::set_thread_count $::env(REPORT_THREADS)
}

# design as sign-off's power session reads it
foreach library $libraries {
  read_liberty $library
}
read_db $db
set level [[ord::get_db_block] getName]
if {$spef ne "none"} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $sdc

# activity
# A Tcl file sets every pin as sign-off's activity file does. A SAIF or VCD
# is read under its scope, the instance path of this level in the testbench.
switch -glob -- $activity {
  *.tcl {
    namespace eval ::so {}
    set origin user
    set status [catch {source $activity} message]
  }
  *.saif {
    set origin saif
    set status [catch {read_saif -scope [setting BREAKDOWN_SCOPE] $activity} message]
  }
  *.vcd {
    set origin vcd
    set status [catch {read_vcd -scope [setting BREAKDOWN_SCOPE] $activity} message]
  }
  default {
    cannot_run "activity $activity is neither .tcl, .saif nor .vcd"
  }
}
if {$status} {
  cannot_run "$activity: $message"
}

# Sign-off counts the power of every leaf instance. A partition in the top
# is a timing view without power, and its cells count in its own level.
proc report_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc add {name key value} {
  upvar $name sums
  if {![info exists sums($key)]} {
    set sums($key) 0.0
  }
  set sums($key) [expr {$sums($key) + $value}]
}

proc unit_of {name} {
  set slash [string first / $name]
  if {$slash < 0} {
    return "top glue"
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

set clock_gate_pattern {^sg13g2_(slgcp|lgcp)_}
set scene [sta::cmd_scene]
set instances {}
set masters [dict create]
set lacking {}
set origins [dict create]
set pin_count 0
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    cannot_run "[report_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
  }
  lappend instances $inst
  set name [$cell name]
  if {![dict exists $masters $name]} {
    set kind logic
    if {[get_property $cell is_memory]} {
      set kind sram
    } elseif {$name eq "lane_partition"} {
      set kind partition
    } elseif {[regexp $clock_gate_pattern $name]} {
      set kind clock_gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind buffer
    } else {
      foreach port [get_lib_pins -quiet -of_objects $cell] {
        if {[get_property $port is_register_clock]} {
          set kind flop
        }
      }
    }
    dict set masters $name $kind
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pin_count
    set pin_origin [lindex [get_property $pin activity] 2]
    dict incr origins $pin_origin
    if {$pin_origin ne $origin} {
      lappend lacking [report_name $pin]
    }
  }
}
if {[llength $lacking]} {
  cannot_run "[llength $lacking] of $pin_count pins have no activity from $activity, first [lindex $lacking 0]"
}
puts "activity: $pin_count pins, origins $origins"

# clock tree
# The nets that reach a register, SRAM or partition clock pin are traced
# back through buffers, inverters and clock gates to their roots, and every
# buffer, inverter and gate below a root is tree, dummy loads included.
proc kind_of {inst} {
  return [dict get $::masters [[$inst liberty_cell] name]]
}

proc driver_of {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $pin
  }
  return ""
}

proc clock_input {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[$pin net] ne "NULL" && ([kind_of $inst] ne "clock_gate" || [$pin port_name] eq "CLK")} {
      return $pin
    }
  }
  return ""
}

set roots [dict create]
set clock_sinks 0
foreach inst $instances {
  if {[kind_of $inst] ni {flop sram partition}} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set net [$pin net]
    set clock_property [expr {[kind_of $inst] eq "flop" ? "is_register_clock" : "is_clock"}]
    if {$net eq "NULL" || ![get_property [$pin liberty_port] $clock_property]} {
      continue
    }
    incr clock_sinks
    while 1 {
      set driver [driver_of $net]
      if {$driver eq "" || [$driver instance] eq "NULL"} {
        break
      }
      set inst_above [$driver instance]
      if {[kind_of $inst_above] ni {buffer clock_gate}} {
        break
      }
      set input [clock_input $inst_above]
      if {$input eq ""} {
        break
      }
      set net [$input net]
    }
    dict set roots [get_full_name $net] $net
  }
}

# Each tree cell's power is shared among the units by the clock pins that
# it reaches. A dummy load reaches none and takes the share of its net.
proc is_clock_pin {pin} {
  set kind [kind_of [$pin instance]]
  if {$kind ni {flop sram partition} || [$pin liberty_port] eq "NULL"} {
    return 0
  }
  return [get_property [$pin liberty_port] [expr {$kind eq "flop" ? "is_register_clock" : "is_clock"}]]
}

proc sink_unit {inst} {
  set name [report_name $inst]
  return [expr {[kind_of $inst] eq "partition" ? $name : [unit_of $name]}]
}

proc sinks_below {net} {
  global below tree
  set key [get_full_name $net]
  if {[info exists below($key)]} {
    return $below($key)
  }
  set counts [dict create]
  set cells {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    if {$inst eq "NULL" || ![$inst is_leaf]} {
      continue
    }
    set kind [kind_of $inst]
    if {[is_clock_pin $pin]} {
      dict incr counts [sink_unit $inst]
    } elseif {$kind eq "buffer" || ($kind eq "clock_gate" && [$pin port_name] eq "CLK")} {
      set reached [dict create]
      foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[$output net] ne "NULL"} {
          dict for {unit count} [sinks_below [$output net]] {
            dict incr reached $unit $count
          }
        }
      }
      lappend cells [get_full_name $inst] $reached
      dict for {unit count} $reached {
        dict incr counts $unit $count
      }
    }
  }
  foreach {cell reached} $cells {
    dict set tree $cell [expr {[dict size $reached] ? $reached : $counts}]
  }
  set below($key) $counts
  return $counts
}

set tree [dict create]
array set below {}
foreach net [dict values $roots] {
  sinks_below $net
}
puts "clock tree: $clock_sinks clock pins, [dict size $roots] roots, [dict size $tree] cells"

# power by unit and class
set classes {clock_tree flop_clock register_data combinational sram}
array set sums {}
set units {}
set flops {}
set partition_power 0.0
foreach inst $instances {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set name [report_name $inst]
  set kind [kind_of $inst]
  set unit [unit_of $name]
  switch -- $kind {
    partition {
      set partition_power [expr {$partition_power + $total}]
      continue
    }
    sram {
      set class sram
    }
    flop {
      set class register_data
      lappend flops $inst
      dict set flop_total $name $total
    }
    default {
      if {[dict exists $tree [get_full_name $inst]]} {
        set reached [dict get $tree [get_full_name $inst]]
        if {![dict size $reached]} {
          dict set reached $unit 1
        }
        set weight [tcl::mathop::+ {*}[dict values $reached]]
        dict for {sink_unit count} $reached {
          add sums $sink_unit,clock_tree [expr {$total * $count / double($weight)}]
          dict set units $sink_unit 1
        }
        continue
      }
      set class combinational
    }
  }
  add sums $unit,$class $total
  dict set units $unit 1
}
if {$partition_power != 0.0} {
  cannot_run "the partitions' timing views carry [expr {$partition_power * 1e3}] mW"
}
if {![llength $flops] || ![dict size $tree]} {
  cannot_run "[llength $flops] flops and [dict size $tree] clock tree cells found"
}

# flop clock pins
# Every pin of each flop but its clock pin is set to zero density at its
# own duty, so the second computation leaves the clock pin's internal
# energy, whose when conditions read the duties, and the flop's leakage.
# Reading an activity after a change propagates them all again, so every
# duty is read before the first change.
set held {}
foreach inst $flops {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property [$pin liberty_port] is_register_clock]} {
      continue
    }
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0.0 $duty
}
array set banks {}
set bank_names {}
foreach inst $flops {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {$switching != 0.0} {
    cannot_run "[report_name $inst] still switches [expr {$switching * 1e3}] mW with its data held"
  }
  set name [report_name $inst]
  set unit [unit_of $name]
  set data [expr {[dict get $flop_total $name] - $internal}]
  add sums $unit,flop_clock $internal
  add sums $unit,register_data [expr {-$internal}]
  set bank [regsub {(\[[0-9]+\])+$} [regsub {\$.*$} $name {}] {}]
  add banks $bank,count 1
  add banks $bank,clock $internal
  add banks $bank,data $data
  dict set bank_names $bank 1
}

# reference
# Sign-off's table of the same session: every leaf instance once.
set file [open $reference]
set header [gets $file]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  cannot_run "$reference does not start with sign-off's header"
}
set reference_total 0.0
set reference_rows 0
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    cannot_run "unparsed line in $reference: $line"
  }
  set reference_total [expr {$reference_total + [lindex $fields 5]}]
  incr reference_rows
}
close $file

# report
set text "Power breakdown of $level\n"
append text "database $db\nparasitics $spef\nactivity $activity\nconstraints $sdc\n"
append text "libraries [join $libraries {, }]\n\n"
append text "section units (mW)\n"
set columns "%-28s %10s %10s %13s %13s %8s %9s\n"
append text [format $columns unit "clock tree" "flop clock" "register data" combinational SRAMs total]
set unit_order [lsort [lsearch -all -inline -not [dict keys $units] "top glue"]]
if {[dict exists $units "top glue"]} {
  lappend unit_order "top glue"
}
array set class_totals {}
set total 0.0
foreach unit $unit_order {
  set row [list $unit]
  set unit_total 0.0
  foreach class $classes {
    add sums $unit,$class 0.0
    set value $sums($unit,$class)
    lappend row [format %.3f [expr {$value * 1e3}]]
    set unit_total [expr {$unit_total + $value}]
    add class_totals $class $value
  }
  lappend row [format %.3f [expr {$unit_total * 1e3}]]
  append text [format $columns {*}$row]
  set total [expr {$total + $unit_total}]
}
set row [list total]
foreach class $classes {
  add class_totals $class 0.0
  lappend row [format %.3f [expr {$class_totals($class) * 1e3}]]
}
append text [format $columns {*}$row [format %.3f [expr {$total * 1e3}]]]

append text "\nsection banks\n"
set columns "%-48s %6s %12s %12s\n"
append text [format $columns bank flops "clock (mW)" "data (mW)"]
foreach bank [lsort [dict keys $bank_names]] {
  append text [format $columns $bank [expr {int($banks($bank,count))}] \
    [format %.4f [expr {$banks($bank,clock) * 1e3}]] [format %.4f [expr {$banks($bank,data) * 1e3}]]]
}

set difference [expr {$reference_total > 0 ? abs($total - $reference_total) / $reference_total : 1.0}]
append text "\nsection check\n"
append text [format "instances %d, reference rows %d\n" [llength $instances] $reference_rows]
append text [format "total %.3f mW, sign-off %.3f mW, difference %.3f%%\n" \
  [expr {$total * 1e3}] [expr {$reference_total * 1e3}] [expr {$difference * 100}]]
set failures {}
if {$reference_rows != [llength $instances]} {
  lappend failures "sign-off's table has $reference_rows instances, the database [llength $instances]"
}
if {$difference > 0.005} {
  lappend failures "total differs from sign-off's by more than 0.5%"
}
foreach failure $failures {
  append text "$failure\n"
}
append text [expr {[llength $failures] ? "POWER BREAKDOWN FAIL\n" : "POWER BREAKDOWN PASS\n"}]

set out [open $report_file w]
puts -nonewline $out $text
close $out
puts -nonewline $text
exit [expr {[llength $failures] ? 1 : 0}]
