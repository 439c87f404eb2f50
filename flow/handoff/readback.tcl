# Abstract and netlist of a hand-off level, read back into OpenROAD.
#   READBACK_LEVEL=... READBACK_DIR=... READBACK_LEFS="..." [READBACK_NOTCH_PINS="..."]
#   openroad -no_init -exit readback.tcl
proc fail {message} {
  puts "readback: FAIL $message"
  exit 1
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set level $::env(READBACK_LEVEL)
set dir $::env(READBACK_DIR)
set lef $dir/$level.lef
set netlist $dir/$level.v
require_file $lef
require_file $netlist

foreach library $::env(READBACK_LEFS) {
  require_file $library
  read_lef $library
}
if {[catch {read_lef $lef} message]} {
  fail "$lef does not load: $message"
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  fail "$lef has no block macro $level"
}
set width [$master getWidth]
set height [$master getHeight]

# pins of the abstract by signal type
set signal_pins {}
set supply_types {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    lappend supply_types $type
  } else {
    dict set signal_pins [$mterm getName] [$mterm getIoType]
  }
  if {[llength [$mterm getMPins]] == 0} {
    fail "pin [$mterm getName] of $lef has no shape"
  }
}
if {"POWER" ni $supply_types || "GROUND" ni $supply_types} {
  fail "$lef has no power or no ground pin"
}

# Outline. The OVERLAP boxes and the corners of the macro cut it into a
# grid, and the grid cells that no OVERLAP box covers form the notch.
set overlap {}
set others {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getType] eq "OVERLAP"} {
    lappend overlap $box
  } else {
    lappend others $box
  }
}
set notch {}
if {[llength $overlap] > 0} {
  set xs [list 0 $width]
  set ys [list 0 $height]
  foreach box $overlap {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set cell [list [lindex $xs $i-1] [lindex $ys $j-1] [lindex $xs $i] [lindex $ys $j]]
      set covered 0
      foreach box $overlap {
        if {[overlaps $box {*}$cell]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend notch $cell
      }
    }
  }
}

set notch_area 0
foreach cell $notch {
  lassign $cell x0 y0 x1 y1
  set notch_area [expr {$notch_area + double($x1 - $x0) * ($y1 - $y0)}]
  foreach box $others {
    if {[overlaps $box {*}$cell]} {
      fail "obstruction on [[$box getTechLayer] getName] of $lef lies over the notch"
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[overlaps $box {*}$cell]} {
          fail "pin [$mterm getName] of $lef lies over the notch"
        }
      }
    }
  }
}

# lane pins on the notch edges: each touches a notch cell without entering it
set notch_pins 0
if {[info exists ::env(READBACK_NOTCH_PINS)] && $::env(READBACK_NOTCH_PINS) ne ""} {
  if {[llength $notch] == 0} {
    fail "$lef has no OVERLAP outline with a notch"
  }
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set listed 0
    foreach pattern $::env(READBACK_NOTCH_PINS) {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    set touches 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        foreach cell $notch {
          lassign $cell x0 y0 x1 y1
          if {[overlaps $box [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]]} {
            set touches 1
          }
        }
      }
    }
    if {!$touches} {
      fail "lane pin $name of $lef is not on a notch edge"
    }
    incr notch_pins
  }
  if {$notch_pins == 0} {
    fail "no pin of $lef matches $::env(READBACK_NOTCH_PINS)"
  }
}

puts [format "readback: loaded %s, macro %s %.3f x %.3f um, %d signal pins, %d supply pins, notch %.0f um2, %d pins on the notch edges" \
  $lef $level [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [dict size $signal_pins] \
  [llength $supply_types] [expr {$notch_area / pow([[[ord::get_db] getTech] getDbUnitsPerMicron], 2)}] $notch_pins]

# netlist against the abstract's pins
if {[catch {read_verilog $netlist} message] || [catch {link_design $level} message]} {
  fail "$netlist does not load: $message"
}
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  dict set ports $name 1
  if {![dict exists $signal_pins $name]} {
    fail "port $name of $netlist has no pin in $lef"
  }
  if {[dict get $signal_pins $name] ne [$bterm getIoType]} {
    fail "port $name is [$bterm getIoType] in $netlist and [dict get $signal_pins $name] in $lef"
  }
}
dict for {name type} $signal_pins {
  if {![dict exists $ports $name]} {
    fail "pin $name of $lef is not a port of $netlist"
  }
}
set instances [llength [$block getInsts]]
if {$instances == 0} {
  fail "$netlist holds no instance"
}
puts "readback: loaded $netlist, $instances instances, [dict size $ports] ports, each a pin of the abstract"
