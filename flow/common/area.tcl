proc is_buffer_master {master} {
  return [string match sg13g2_buf_* [$master getName]]
}

proc scan_twin {master} {
  set name [$master getName]
  if {![string match sg13g2_df* $name]} {
    return NULL
  }
  return [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# standard cells without the buffers that ABC left
proc synthesized_logic_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_buffer_master $master]} {
      continue
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc scan_twin_area_delta {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
      set area [expr {$area + [master_area $twin] - [master_area $master]}]
    }
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}
