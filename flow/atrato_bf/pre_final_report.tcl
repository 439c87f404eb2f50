# Over the L outline's notch odb keeps obstructions of its own, which the
# stock report's clean-up of routing obstructions cannot destroy (ODB-1111).
rename odb::dbObstruction_destroy ::odb_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::odb_obstruction_destroy $obstruction
  }
}
