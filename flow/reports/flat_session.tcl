# atrato_bf flat in sta, for one mode and corner. The caller sets
# report_name first.

source [file join [file dirname [file normalize [info script]]] common.tcl]
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}
set top_netlist [input_file TOP_NETLIST]
set partition_netlist [input_file PARTITION_NETLIST]
set top_spef [input_file TOP_SPEF]
set partition_spef [input_file PARTITION_SPEF]
set top_sdc $project_dir/constraints/atrato_bf.$mode.sdc
set partition_sdc $project_dir/constraints/lane_partition.$mode.sdc

# netlists
# Only the partition's netlist defines lane_partition, and no view of it is
# read, so every copy is linked as its gates.
read_verilog $partition_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes atrato_bf} message] || ![sta::network_is_linked]} {
  cannot_run "atrato_bf does not link"
}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "lane_partition"
      || ![get_property $cell is_hierarchical]} {
    cannot_run "$instance is not a linked lane_partition netlist"
  }
}
set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_master" *]
if {[llength $srams] != 16} {
  cannot_run "[llength $srams] SRAMs linked, 16 expected"
}

# parasitics
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}
check_annotation [list $top_spef $partition_spef]

# top constraints
# The top's SDC is written for a top whose partitions are timing views. Flat,
# its hierarchical queries and all_registers would also find the partitions'
# synchronizers and registers and give them the top's crossing bounds, so
# those commands return only the top's own objects while it is read.
proc partition_of {object} {
  global partitions
  set name [get_full_name $object]
  foreach instance $partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc top_only {command args} {
  set found {}
  foreach object [$command {*}$args] {
    if {[partition_of $object] eq "top"} {
      lappend found $object
    }
  }
  return $found
}

set top_filtered {get_pins get_cells get_nets all_registers}
foreach command $top_filtered {
  rename ::$command ::flat_$command
  interp alias {} ::$command {} top_only ::flat_$command
}
# the port budgets are measured on the built tree
set ::clock_tree_built 1
set top_status [catch {source $top_sdc} message]
foreach command $top_filtered {
  interp alias {} ::$command {}
  rename ::flat_$command ::$command
}
if {$top_status} {
  cannot_run "$top_sdc: $message"
}

# partition constraints
# Each copy takes its partition SDC's exceptions with the copy as current
# instance and clk_rx renamed to its lane clock. Clocks, derates and
# everything set on the partition's ports belong to the top, whose SDC sets
# them on the block's ports, so they are skipped here, and so is an
# exception that starts or ends at a partition port. The SDC is read in an
# interpreter that knows no other command, so a new kind of constraint, or
# a port command on an inner pin, stops this script rather than being lost.
set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition}
set port_commands {set_case_analysis set_driving_cell set_load set_input_transition set_input_delay
  set_output_delay}
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}
set skipped_exceptions {}

proc copy_port_command {command args} {
  set objects [lindex $args end]
  if {![llength $objects] || [llength [lsearch -all -inline -not $objects partition_port:*]]} {
    error "$command on an object inside the partition"
  }
}

proc copy_derate {args} {
  foreach arg $args {
    if {![regexp {^(-[a-z_]+|[0-9.]+)$} $arg]} {
      error "set_timing_derate on an object inside the partition"
    }
  }
}

proc copy_clock_names {names} {
  global copy_lane
  set mapped {}
  foreach name $names {
    lappend mapped [string map [list clk_rx clk_rx$copy_lane] $name]
  }
  return $mapped
}

proc copy_get_clocks {args} {
  return [get_clocks {*}[lrange $args 0 end-1] [copy_clock_names [lindex $args end]]]
}

proc copy_all_clocks {} {
  global copy_lane
  return [get_clocks [list clk_core clk_rx$copy_lane]]
}

proc copy_all_registers {args} {
  global copy_instance
  set index [lsearch -exact $args -clock]
  if {$index >= 0} {
    lset args [expr {$index + 1}] [copy_clock_names [lindex $args [expr {$index + 1}]]]
  }
  set found {}
  foreach object [all_registers {*}$args] {
    if {[string match $copy_instance/* [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}

proc copy_ports {args} {
  return [lmap name [lindex $args end] {string cat partition_port: $name}]
}

proc copy_all_ports {args} {
  return partition_port:*
}

proc copy_exception {command args} {
  global copy_instance skipped_exceptions
  if {[string match *partition_port:* $args]} {
    lappend skipped_exceptions [list $copy_instance "$command [regsub -all {partition_port:} $args {}]"]
    return
  }
  $command {*}$args
}

proc copy_mean_arrival {clock} {
  return [list -clock [copy_clock_names $clock]]
}

# the top's SDC has loaded sdc.tcl already
proc copy_source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "sources $file"
  }
}

foreach instance $partitions {
  set copy_instance $instance
  set copy_lane [string index $instance end]
  set sdc_interp [interp create]
  foreach command [$sdc_interp eval {info commands}] {
    if {$command ni {set foreach lmap list concat string expr if lindex llength lappend incr format
        proc return info}} {
      $sdc_interp hide $command
    }
  }
  foreach command $clock_commands {
    $sdc_interp alias $command apply {args {}}
  }
  foreach command $port_commands {
    $sdc_interp alias $command copy_port_command $command
  }
  foreach command $exception_commands {
    $sdc_interp alias $command copy_exception $command
  }
  foreach command {get_pins get_cells get_nets} {
    $sdc_interp alias $command $command
  }
  $sdc_interp alias set_timing_derate copy_derate
  $sdc_interp alias get_clocks copy_get_clocks
  $sdc_interp alias all_clocks copy_all_clocks
  $sdc_interp alias all_registers copy_all_registers
  $sdc_interp alias get_ports copy_ports
  $sdc_interp alias all_inputs copy_all_ports
  $sdc_interp alias all_outputs copy_all_ports
  $sdc_interp alias at_mean_arrival copy_mean_arrival
  $sdc_interp alias source copy_source

  set file [open $partition_sdc]
  set text [read $file]
  close $file
  report_lines current_instance $instance
  set status [catch {$sdc_interp eval $text} message]
  report_lines current_instance
  interp delete $sdc_interp
  if {$status} {
    cannot_run "$partition_sdc in $instance: $message"
  }
}

set_propagated_clock [all_clocks]
