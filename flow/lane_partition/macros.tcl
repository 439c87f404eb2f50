# Raw history banks along the north edge from the west corner, pins facing
# south. Virtual element banks along the south edge from the east corner,
# mirrored so that their pins face north. Both strips leave a free corner
# column: north-east for the lane logic, south-west for the core ports.
set block [ord::get_db_block]
set core [$block getCoreArea]
set sram_gap [ord::microns_to_dbu $::env(SRAM_GAP)]

proc sram_banks {pattern} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"
        && [string match $pattern [$inst getName]]} {
      lappend banks $inst
    }
  }
  if {[llength $banks] != 2} {
    error "expected two SRAM banks matching $pattern, found [llength $banks]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
}

proc place_bank {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "%s %s at %.2f %.2f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# raw history, north strip
set x [$core xMin]
foreach inst [sram_banks u_raw_history/*] {
  set master [$inst getMaster]
  place_bank $inst $x [expr {[$core yMax] - [$master getHeight]}] R0
  set x [expr {$x + [$master getWidth] + $sram_gap}]
}

# virtual elements, south strip
set x [$core xMax]
foreach inst [lreverse [sram_banks u_ve_store/*]] {
  set master [$inst getMaster]
  set x [expr {$x - [$master getWidth]}]
  place_bank $inst $x [$core yMin] MX
  set x [expr {$x - $sram_gap}]
}
