source $::env(FUNC_SDC)

# The flow leaves scan_en and scan_mode free, so that their nets are
# buffered like any other and the shift paths get hold repair. The reset
# bypass then comes under the raw resets' 5 ns bound here, which is more
# than sign-off asks. Sign-off holds both at 0 in the functional mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# The partitions' views give their input pins no slew limit, so the resizer
# would leave millimetre wires to them unbuffered. This limit makes it put
# repeaters on them.
set_max_transition 1.0 [current_design]

# Flat timing budgets the top's core outputs from the block-wide mean arrival of
# clk_core, which the partitions' registers put about 0.23 ns after the
# top's own. The flow repairs their hold against a reference 0.3 ns later
# than sign-off's, so that both meet.
set_output_delay {*}$core_reference -min -0.3 $beam_outputs
set_output_delay {*}$core_reference -min -0.3 [get_ports {scan_out[17] scan_out[18] scan_out[19]}]
