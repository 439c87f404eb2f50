# clocks, every one from its own port at the tester's 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
foreach lane {0 1 2 3} {
  create_clock -name clk_rx$lane -period 40.0 [get_ports clk_rx$lane]
}
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode: reset synchronizers transparent, scan_en timed
set_case_analysis 1 [get_ports scan_mode]

# The tester holds every raw reset inactive while it shifts. They are timed
# in the functional mode.
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports clk_*]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# lane ports and lane chains, 20 ns each way
foreach lane {0 1 2 3} {
  set reference [at_mean_arrival clk_rx$lane]
  set chain [expr {4 * $lane}]
  set inputs [get_ports "rx${lane}_code* scan_in\[$chain\]"]
  set_input_delay {*}$reference -max 20.0 $inputs
  set_input_delay {*}$reference -min 0.0 $inputs
  set_output_delay {*}$reference -max 20.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# register port and its chain, 20 ns each way
set reg_reference [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[16]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[16]}]
set_input_delay {*}$reg_reference -max 20.0 $reg_inputs
set_input_delay {*}$reg_reference -min 0.0 $reg_inputs
set_output_delay {*}$reg_reference -max 20.0 $reg_outputs
set_output_delay {*}$reg_reference -min 0.0 $reg_outputs

# core ports and core chains, 20 ns each way
set core_reference [at_mean_arrival clk_core]
set core_chains {1 2 3 5 6 7 9 10 11 13 14 15 17 18 19}
set core_inputs [get_ports [concat {beam_ready ping_start} \
  [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]]
set core_outputs [get_ports [concat {beam_valid beam_data* beam_id* beam_sample* beam_last} [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]]
set_input_delay {*}$core_reference -max 20.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 20.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs
# The scan enable is budgeted against the core tree, the latest of the
# block's trees, so that it reaches the lane and register-port registers
# after their own edge as well.
set_input_delay {*}$core_reference -max 20.0 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_en]

# register port crossings
# The functional paths between clk_reg and clk_core end in the register
# port's synchronizers or in registers loaded only once a synchronized
# request or acknowledge qualifies them. They are asynchronous in
# operation, so they keep the bounds of the functional mode and have no
# hold check in this mode either.
set first_stages [get_pins -hierarchical *_sync/stage1*/D]
set reg_registers [all_registers -clock clk_reg]
set_max_delay 7.44 -ignore_clock_latency -from $reg_registers -to $first_stages
set_false_path -hold -from $reg_registers -to $first_stages
set held_fields [get_cells u_reg_port/held_*]
set_max_delay 7.44 -ignore_clock_latency -from $held_fields -to [get_clocks clk_core]
set_false_path -hold -from $held_fields -to [get_clocks clk_core]

# The same bounds hold toward clk_reg: acknowledge, synchronized core reset
# and read data.
set core_registers [all_registers -clock clk_core]
set_max_delay 20.0 -ignore_clock_latency -from $core_registers -to $first_stages
set_false_path -hold -from $core_registers -to $first_stages
set read_data [get_cells u_reg_port/read_data*]
set_max_delay 20.0 -ignore_clock_latency -from $read_data -to [get_clocks clk_reg]
set_false_path -hold -from $read_data -to [get_clocks clk_reg]
