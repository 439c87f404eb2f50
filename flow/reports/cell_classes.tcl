# usage: CLASSES_DB=build/LEVEL/final.odb openroad -no_init -exit cell_classes.tcl

proc cannot_run {message} {
  puts "cell_classes: $message"
  puts "CELL CLASSES CANNOT RUN"
  exit 2
}

if {![info exists ::env(CLASSES_DB)] || ![file isfile $::env(CLASSES_DB)]} {
  cannot_run "CLASSES_DB is not set or missing"
}
read_db $::env(CLASSES_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ni {lane_partition atrato_bf}} {
  cannot_run "no lane_partition or atrato_bf block in $::env(CLASSES_DB)"
}
set level [$block getName]

# Each class is a master pattern and an instance pattern, tried in this
# order on the last part of the instance name, and the first match counts.
# Flops, gates, diodes and ties are known by their master, because
# synthesis names flops after their registers and the tie repair after
# their loads. The other names are those that the flow and OpenROAD give
# the cells they add. Logic keeps the names that synthesis gave it.
set classes {
  scan_flops         {^sg13g2_sdf}               {}
  plain_flops        {^sg13g2_df}                {}
  latches            {^sg13g2_dl[hl]}            {}
  clock_gates        {^sg13g2_(slgcp|lgcp)}      {}
  antenna_diodes     {^sg13g2_antenna}           {}
  tie_cells          {^sg13g2_tie(hi|lo)$}       {}
  clock_buffers      {^sg13g2_(buf|inv)_}        {^(clkbuf_|delaybuf_|partition_clock_)}
  clock_loads        {^sg13g2_(buf|inv)_}        {^clkload[0-9]+$}
  clock_balance      {^sg13g2_buf_}              {^clkbal_[0-9]+$}
  scan_enable_tree   {^sg13g2_buf_}              {^scan_enable_(root|tree(_[0-9]+)+)$}
  scan_port_buffers  {^sg13g2_buf_}              {^scan_(in|out)_?[0-9]*_buffer$}
  port_buffers       {^sg13g2_(buf_|dlygate)}    {^(input[0-9]+|output[0-9]+|.+_port_buffer|.+_pin_buffer|notch_buffer_.+)$}
  repair_buffers     {^sg13g2_(buf|inv)_}        {^(place|rebuffer|split|wire|fanout|load_slew|max_cap|max_length)[0-9]+$|^macro_out_buf_[0-9]+$}
  hold_buffers       {^sg13g2_(buf_|dlygate)}    {^hold[0-9]+$}
  synthesis_buffers  {^sg13g2_buf_}              {^_[0-9]+_$}
  logic              {^sg13g2_}                  {^_[0-9]+_$}
}

set rows {
  logic              "logic"
  synthesis_buffers  "synthesis buffers"
  scan_flops         "scan flops"
  plain_flops        "plain flops"
  latches            "latches"
  port_buffers       "port buffers"
  repair_buffers     "repair buffers"
  hold_buffers       "hold buffers"
  clock_buffers      "clock tree buffers"
  clock_loads        "clock tree dummy loads"
  clock_balance      "clock balancing buffers"
  clock_gates        "clock gates"
  scan_enable_tree   "scan-enable tree"
  scan_port_buffers  "scan port buffers"
  antenna_diodes     "antenna diodes"
  tie_cells          "tie cells"
}

# Sign-off counts placed cells without fill, decap and taps, and macros
# are listed on their own.
proc excluded {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macros
  }
  if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* $name]} {
    return fill
  }
  if {[string match sg13g2_decap* $name]} {
    return decap
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    return taps
  }
  return ""
}

set counts [dict create]
set areas [dict create]
foreach {class master_pattern name_pattern} $classes {
  dict set counts $class 0
  dict set areas $class 0.0
}
foreach class {macros fill decap taps} {
  dict set counts $class 0
  dict set areas $class 0.0
}
set unmatched {}
set placed 0
set dbu_area [expr {double([ord::microns_to_dbu 1]) ** 2}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu_area}]
  set found [excluded $master]
  if {$found eq ""} {
    incr placed
    # the part after the last hierarchy separator; a slash escaped by a
    # backslash belongs to the name, as in a tree buffer named after its net
    regsub {^.*[^\\]/} [$inst getName] "" leaf
    foreach {class master_pattern name_pattern} $classes {
      if {[regexp $master_pattern $master_name] && ($name_pattern eq "" || [regexp $name_pattern $leaf])} {
        set found $class
        break
      }
    }
  }
  if {$found eq ""} {
    lappend unmatched "[$inst getName] ($master_name)"
    continue
  }
  dict incr counts $found
  dict set areas $found [expr {[dict get $areas $found] + $area}]
}
if {$placed == 0} {
  cannot_run "no standard cells in $::env(CLASSES_DB)"
}

set text "Cell classes of $level from $::env(CLASSES_DB)\n\n"
set columns "%-26s %8s %12s\n"
append text [format $columns class cells "area (um2)"]
set counted 0
foreach {class label} $rows {
  append text [format $columns $label [dict get $counts $class] [format %.0f [dict get $areas $class]]]
  incr counted [dict get $counts $class]
}
append text [format $columns "placed cells" $counted ""]
append text "\nnot placed cells\n"
foreach {class label} {macros macros fill "fill cells" decap "decap cells" taps "tap cells"} {
  append text [format $columns $label [dict get $counts $class] [format %.0f [dict get $areas $class]]]
}

if {[llength $unmatched]} {
  append text "\n[llength $unmatched] cells match no class:\n"
  foreach entry [lrange $unmatched 0 49] {
    append text "  $entry\n"
  }
  if {[llength $unmatched] > 50} {
    append text "  ...\n"
  }
  append text "\nCELL CLASSES FAIL\n"
} else {
  append text "\nCELL CLASSES PASS\n"
}
puts -nonewline $text
if {[info exists ::env(REPORT_FILE)]} {
  set out [open $::env(REPORT_FILE) w]
  puts -nonewline $out $text
  close $out
}
exit [expr {[llength $unmatched] ? 1 : 0}]
