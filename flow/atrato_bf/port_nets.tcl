# The scan ports' buffers moved each port onto a net of its own, and the
# netlist writer names a net by itself, not by its port. The port's old net
# then carried the port's name inside the netlist, where it drove the port
# a second time (scan_in) or looped back through it (scan_out). Every net on
# a port takes the port's name.
proc ::name_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      $other rename "[$net getName]_inner"
    }
    $net rename $name
    incr renamed
  }
  puts "port nets named after their ports: $renamed"
}
