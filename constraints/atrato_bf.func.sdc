# clocks
create_clock -name clk_core -period 7.44 [get_ports clk_core]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
foreach lane {0 1 2 3} {
  create_clock -name clk_rx$lane -period 156.2 [get_ports clk_rx$lane]
}
set rx_clocks [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}]
set_clock_uncertainty -setup 0.2232 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -setup 4.686 $rx_clocks
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs held in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports clk_*]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# lanes, timed at the pin: each code group changes 2.0 to 70.0 ns after the
# rising edge of its clock
foreach lane {0 1 2 3} {
  set_input_delay -clock clk_rx$lane -min 2.0 [get_ports rx${lane}_code*]
  set_input_delay -clock clk_rx$lane -max 70.0 [get_ports rx${lane}_code*]
}

# beam stream and ping start
set core_reference [at_mean_arrival clk_core]
set beam_outputs [get_ports {beam_valid beam_data* beam_id* beam_sample* beam_last}]
set_output_delay {*}$core_reference -max 3.7 $beam_outputs
set_output_delay {*}$core_reference -min 0.0 $beam_outputs
set_input_delay {*}$core_reference -max 3.0 [get_ports {beam_ready ping_start}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {beam_ready ping_start}]

# register port
set reg_reference [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_reference -max 8.0 $reg_inputs
set_input_delay {*}$reg_reference -min 0.0 $reg_inputs
set_output_delay {*}$reg_reference -max 8.0 $reg_outputs
set_output_delay {*}$reg_reference -min 0.0 $reg_outputs

# Scan ports are idle in functional mode. Each gets the budget of the other
# ports on its chain's clock (chains 4N on clk_rxN, 16 on clk_reg, the rest
# on clk_core), because a chain's last flop also drives logic.
foreach lane {0 1 2 3} {
  set chain [expr {4 * $lane}]
  set_input_delay -clock clk_rx$lane -max 70.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay -clock clk_rx$lane -min 2.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock clk_rx$lane -max 70.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay -clock clk_rx$lane -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$reg_reference -max 8.0 [get_ports {scan_in[16]}]
set_input_delay {*}$reg_reference -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$reg_reference -max 8.0 [get_ports {scan_out[16]}]
set_output_delay {*}$reg_reference -min 0.0 [get_ports {scan_out[16]}]
set core_chains {1 2 3 5 6 7 9 10 11 13 14 15 17 18 19}
set core_scan_in [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set_input_delay {*}$core_reference -max 3.0 $core_scan_in
set_input_delay {*}$core_reference -min 0.0 $core_scan_in
# no functional logic outside reads a core chain's output, so it keeps 1.0 ns
set_output_delay {*}$core_reference -max 1.0 $core_scan_out
set_output_delay {*}$core_reference -min 0.0 $core_scan_out

# resets
# Every raw reset is asynchronous to every clock. In this mode it reaches
# only the top's reset synchronizers and the partitions' reset pins, so its
# bound is that of a crossing and it has no hold check.
# The zero input delays only give the paths a launching clock, and the
# bound replaces their setup check.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0.0 [get_ports rst_reg_n]
foreach lane {0 1 2 3} {
  set_input_delay -clock clk_rx$lane 0.0 [get_ports rst_rx${lane}_n]
}
set raw_resets [get_ports {rst_core_n rst_reg_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]
set_max_delay 5.0 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# register port crossings
# The request enters clk_core through a two-flop synchronizer. The held
# write flag, address and data are loaded into clk_core only once the
# synchronized request is seen, and the handshake keeps them still until
# the acknowledge returns. One clk_core period bounds both.
set first_stages [get_pins -hierarchical *_sync/stage1*/D]
set reg_registers [all_registers -clock clk_reg]
set_max_delay 7.44 -ignore_clock_latency -from $reg_registers -to $first_stages
set_false_path -hold -from $reg_registers -to $first_stages
set held_fields [get_cells u_reg_port/held_*]
set_max_delay 7.44 -ignore_clock_latency -from $held_fields -to [get_clocks clk_core]
set_false_path -hold -from $held_fields -to [get_clocks clk_core]

# The acknowledge and the core's synchronized reset enter clk_reg through
# two-flop synchronizers, and the read data, loaded before the acknowledge
# rises, is taken by clk_reg only once the synchronized acknowledge is seen.
# One clk_reg period bounds them.
set core_registers [all_registers -clock clk_core]
set_max_delay 20.0 -ignore_clock_latency -from $core_registers -to $first_stages
set_false_path -hold -from $core_registers -to $first_stages
set read_data [get_cells u_reg_port/read_data*]
set_max_delay 20.0 -ignore_clock_latency -from $read_data -to [get_clocks clk_reg]
set_false_path -hold -from $read_data -to [get_clocks clk_reg]

