# Writes the [power] table of signoff/atrato_bf.toml: a feed point 1 um
# inside the block edge on every TopMetal2 strap that ends on the west edge
# or on the east edge of the horizontal arm. Straps that end short of the
# notch get no feed point there, because the PHY in the notch covers
# TopMetal2. Run on the top's floorplan or final database:
#   SOURCES_DB=build/atrato_bf/floorplan.odb SOURCES_TOML=build/atrato_bf/power.toml \
#     openroad -no_init -exit flow/atrato_bf/power_sources.tcl
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set inset [ord::microns_to_dbu 1.0]

set out [open $::env(SOURCES_TOML) w]
puts $out "\[power\]"
puts $out "# written by flow/atrato_bf/power_sources.tcl"
foreach net_name {VDD VSS} {
  set points {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[$shape xMin] == [$die xMin]} {
        lappend points [list [expr {[$die xMin] + $inset}] $y]
      }
      if {[$shape xMax] == [$die xMax]} {
        lappend points [list [expr {[$die xMax] - $inset}] $y]
      }
    }
  }
  if {[llength $points] == 0} {
    puts stderr "power_sources: $net_name has no TopMetal2 strap on a block edge"
    exit 1
  }

  puts $out "sources.$net_name = \["
  foreach point [lsort -index 0 -integer [lsort -index 1 -integer $points]] {
    lassign $point x y
    puts $out [format {  ["TopMetal2", %.2f, %.2f],} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts $out "\]"
  puts "power_sources: $net_name fed at [llength $points] strap ends"
}
close $out
