# Timing views of a hand-off level, read back into OpenSTA: in mode func the
# Liberty, netlist and SPEF of every corner with the func SDC, in mode shift
# the Liberty of every corner and the netlist with the shift SDC.
#   READBACK_LEVEL=... READBACK_DIR=... READBACK_MODE=func|shift READBACK_SUPPLY_PINS="..."
#   READBACK_LIBS_slow="..." READBACK_LIBS_typ="..." READBACK_LIBS_fast="..."
#   sta -no_init -exit readback_sta.tcl
proc fail {message} {
  puts "readback: FAIL $message"
  exit 1
}

# names of single bits, with each bus left out in favour of its bits
proc bit_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_name $object]
  }
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
  }
  set bits {}
  foreach name $names {
    if {![dict exists $buses $name]} {
      lappend bits $name
    }
  }
  return [lsort -unique $bits]
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

# checks of one pin in a Liberty file, each as {related_pin timing_type}
proc pin_checks {path pin} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -indices "pin\\(\"?$pin\"?\\)\\s*\\x7b" $text match]} {
    fail "$path has no pin $pin"
  }
  set depth 1
  set end [expr {[lindex $match 1] + 1}]
  while {$depth > 0 && $end < [string length $text]} {
    switch -- [string index $text $end] {
      "\{" {incr depth}
      "\}" {incr depth -1}
    }
    incr end
  }
  set block [string range $text [lindex $match 1] $end]
  set checks {}
  foreach {match related type} [regexp -all -inline {related_pin\s*:\s*"?(\w+)"?\s*;\s*timing_type\s*:\s*(\w+)} $block] {
    lappend checks [list $related $type]
  }
  return $checks
}

set level $::env(READBACK_LEVEL)
set dir $::env(READBACK_DIR)
set mode $::env(READBACK_MODE)
set corners {slow typ fast}
set extraction {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set netlist $dir/$level.v
set sdc $dir/$level.$mode.sdc
require_file $netlist
require_file $sdc
foreach corner $corners {
  require_file $dir/${level}_${mode}_$corner.lib
  if {$mode eq "func"} {
    require_file $dir/$level.[dict get $extraction $corner].spef
  }
}

# cells of the level, then the netlist
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(READBACK_LIBS_$corner) {
    require_file $library
    if {[catch {read_liberty -corner $corner $library} message]} {
      fail "$library does not load: $message"
    }
  }
}
if {[catch {read_verilog $netlist} message] || [catch {link_design $level} message]} {
  fail "$netlist does not load: $message"
}
set ports [bit_names [get_ports *]]
set instances [llength [get_cells -hierarchical *]]
puts "readback: loaded $netlist into OpenSTA, $instances instances, [llength $ports] ports"

# Every driver of a net must be annotated, so a SPEF cut short or of
# another netlist fails here even where its remaining lines parse. Drivers
# on no net, such as the outputs of the tree's load cells, are left out.
if {$mode eq "func"} {
  foreach corner $corners {
    set spef $dir/$level.[dict get $extraction $corner].spef
    if {[catch {read_spef -name $corner -corner $corner $spef} message]} {
      fail "$spef does not load: $message"
    }
    with_output_to_variable annotation "report_parasitic_annotation -name $corner -report_unannotated"
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      fail "no annotation report for $spef: $annotation"
    }
    set missing {}
    set floating 0
    foreach line [split $annotation \n] {
      if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
      }
      if {[llength [get_pins -quiet $name]] > 0} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } elseif {[llength [get_ports -quiet $name]] > 0} {
        set net [get_nets -quiet $name]
      } else {
        fail "annotation report for $spef names $name, which is no pin"
      }
      if {$net in {{} NULL}} {
        incr floating
      } else {
        lappend missing $name
      }
    }
    if {$floating + [llength $missing] != $unannotated + $partial} {
      fail "annotation report for $spef lists [expr {$floating + [llength $missing]}] drivers, not [expr {$unannotated + $partial}]"
    }
    if {[llength $missing] > 0} {
      fail "$spef leaves [llength $missing] drivers unannotated, first [lindex $missing 0]"
    }
    puts "readback: loaded $spef at corner $corner, every driver of a net annotated ($floating drivers on no net)"
  }
}

if {[catch {read_sdc $sdc} message]} {
  fail "$sdc does not load: $message"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
  fail "$sdc defines no clock"
}
puts "readback: loaded $sdc, clocks [join [lsort $clocks] {, }]"

# The level's own timing views of the mode, each a cell with exactly the
# netlist's ports. write_timing_model gives the supplies as plain input
# pins, which the netlist does not have. The functional views keep their
# library names without the mode.
set supplies $::env(READBACK_SUPPLY_PINS)
foreach corner $corners {
  set library $dir/${level}_${mode}_$corner.lib
  if {$mode eq "func"} {
    set library_name ${level}_$corner
  } else {
    set library_name ${level}_${mode}_$corner
  }
  if {[catch {read_liberty -corner $corner $library} message]} {
    fail "$library does not load: $message"
  }
  set cell [get_lib_cells -quiet $library_name/$level]
  if {[llength $cell] == 0} {
    fail "$library has no cell $level in library $library_name"
  }
  set pins [bit_names [get_lib_pins -quiet $library_name/$level/*]]
  set extra {}
  foreach pin $pins {
    if {$pin ni $ports && $pin ni $supplies} {
      lappend extra $pin
    }
  }
  set absent {}
  foreach port $ports {
    if {$port ni $pins} {
      lappend absent $port
    }
  }
  if {[llength $extra] > 0 || [llength $absent] > 0} {
    fail "$library: pins of $level not in $netlist: [lrange $extra 0 4], ports without a pin: [lrange $absent 0 4]"
  }
  puts "readback: loaded $library, cell $level with [llength $pins] pins, each a port of the netlist or a supply"

  # scan_en is held in func and timed in shift, so only the shift views
  # can carry its setup and hold against clk_core
  if {$mode eq "shift"} {
    set checks [pin_checks $library scan_en]
    foreach type {setup_rising hold_rising} {
      if {[list clk_core $type] ni $checks} {
        fail "$library gives scan_en no $type check against clk_core"
      }
    }
    puts "readback: $library gives scan_en setup and hold against clk_core, [llength $checks] checks in all"
  }
}
