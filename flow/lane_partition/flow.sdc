source $::env(FUNC_SDC)

# The flow leaves scan_en and scan_mode free, so that their nets are
# buffered like any other and the shift paths get hold repair. The reset
# bypass then comes under the raw resets' 5 ns bound here, which is more
# than sign-off asks. Sign-off holds both at 0 in the functional mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
