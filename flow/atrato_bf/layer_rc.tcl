# Wire resistance and capacitance for the top's estimates: the platform's
# values, scaled up at the slow corner.
#
# On the routed top of run 21, the worst setup slack at the slow corner in
# the functional mode read -0.044 ns from placement estimates with the
# platform's values, -0.258 ns from the flow's own extraction and -0.746 ns
# from sign-off's, whose slow-corner extraction is the nominal one scaled by
# 1.12. The failing paths are fanout and repeater trees of weak buffers on
# wires of a millimetre or more, which the repairs left alone because the
# estimates showed them met. With every layer's values scaled by 1.12 the
# estimate read -0.476 ns, and by 1.25 it read -0.974 ns, so 1.2 brings the
# estimate to about sign-off's figure. The fast corner keeps the platform's
# values, which are the less favourable ones for hold there.
set ::slow_rc_scale 1.2

source $::env(PLATFORM_DIR)/setRC.tcl

proc ::scaled_rc_command {line scale} {
  set words [regexp -all -inline {\S+} $line]
  set out {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    lappend out $word
    if {$word in {-resistance -capacitance}} {
      incr i
      lappend out [expr {[lindex $words $i] * $scale}]
    }
  }
  return [concat $out -corner slow]
}

if {"slow" in $::env(CORNERS)} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set count 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      eval [::scaled_rc_command $line $::slow_rc_scale]
      incr count
    }
  }
  close $file
  if {$count == 0} {
    error "layer_rc.tcl: no set_layer_rc or set_wire_rc in the platform's setRC.tcl"
  }
  puts "layer_rc: $count wire and via values scaled by $::slow_rc_scale at the slow corner"
}
