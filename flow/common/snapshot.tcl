# DEF or shapes of a database for the layout picture
read_db $::env(SNAPSHOT_DB)
set block [ord::get_db_block]
if {[info exists ::env(SNAPSHOT_DEF)]} {
  write_def $::env(SNAPSHOT_DEF)
}
if {![info exists ::env(SNAPSHOT_SHAPES)]} {
  exit
}

# shapes of the floorplan picture, one a line in microns
proc microns {values} {
  lmap value $values {format %.3f [ord::dbu_to_microns $value]}
}
proc box {shape} {
  microns [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

set shapes [open $::env(SNAPSHOT_SHAPES) w]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline {*}[microns [list [$point x] [$point y]]]
}
puts $shapes "outline $outline"

# macros of the partition, from its own database
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $::env(SNAPSHOT_PARTITION_DB)
set partition_block [[$partition_db getChip] getBlock]
set partition_name [$partition_block getName]
set macros 0
foreach inst [$partition_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $shapes "macro [[$inst getMaster] getName] [box [$inst getBBox]]"
    incr macros
  }
}

set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_name} {
    continue
  }
  set origin [microns [[$inst getTransform] getOffset]]
  puts $shapes "partition [$inst getName] $partition_name [$inst getOrient] $origin [box [$inst getBBox]]"
  incr partitions
}

# buffers on the nets of the lane ports
set buffers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set lane_port 0
  foreach pattern $::env(SNAPSHOT_LANE_PORTS) {
    if {[string match $pattern $port]} {
      set lane_port 1
    }
  }
  set net [$bterm getNet]
  if {!$lane_port || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE"} {
      dict set buffers [$inst getName] $port
    }
  }
}
dict for {name port} $buffers {
  puts $shapes "port_buffer $port [box [[$block findInst $name] getBBox]]"
}

# The unit is the first level of the instance name. Cells outside every
# unit (registers, ties, tree, repair and scan enable buffers) form their
# own group, and fillers and diodes are left out.
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE" || [dict exists $buffers $name]} {
    continue
  }
  set unit [lindex [split $name /] 0]
  if {$unit eq $name} {
    set unit top
  }
  puts $shapes "cell $unit [box [$inst getBBox]]"
  incr cells
}

set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        puts $shapes "strap [$net getName] [box $wire]"
        incr straps
      }
    }
  }
}
close $shapes
puts "snapshot: $partitions partitions of $partition_name with $macros macros each,\
  [dict size $buffers] port buffers, $cells cells, $straps TopMetal2 straps"
