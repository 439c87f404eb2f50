# Netlist of a level from its final database, with the antenna diodes that
# the flow's own netlist leaves out, so that it names every instance of the
# extracted parasitics. Fill, decap and tap cells have no signal pin and
# stay out.
#   NETLIST_DB=final.odb NETLIST=out.v openroad -no_init -exit views_netlist.tcl
read_db $::env(NETLIST_DB)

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
write_verilog -remove_cells $physical $::env(NETLIST)
puts "views_netlist: $::env(NETLIST) written without [llength $physical] physical cells"
