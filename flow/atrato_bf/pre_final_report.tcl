# Over the L outline's notch odb keeps obstructions of its own, which the
# stock report's clean-up of routing obstructions cannot destroy (ODB-1111).
rename odb::dbObstruction_destroy ::odb_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::odb_obstruction_destroy $obstruction
  }
}

# The density fill step writes its database before its own hooks run, so
# the notch's fill is removed here, ahead of the final database and DEF.
source $::env(BLOCK_DIR)/notch_fill.tcl
