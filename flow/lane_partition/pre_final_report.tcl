# The partition routes no TopMetal2: the top's supply straps cross it on
# that layer, and the top's density fill fills TopMetal2 around them. Fill
# of the partition's own on TopMetal2 would overlap the top's and stand
# closer than 3 um to its straps (the kit's TM2Fil rules), so the density
# fill's TopMetal2 shapes are removed here, ahead of the final database
# and DEF (the fill step writes its database before its own hooks run).
set block [ord::get_db_block]
set removed 0
set kept 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
    odb::dbFill_destroy $fill
    incr removed
  } else {
    incr kept
  }
}
puts "partition fill: $removed TopMetal2 fill shapes removed, $kept kept"
if {$removed == 0} {
  error "partition fill: the density fill left no TopMetal2 shape to remove"
}
