# clocks
create_clock -name clk_core -period 7.44 [get_ports clk_core]
create_clock -name clk_rx -period 156.2 [get_ports clk_rx]
set_clock_uncertainty -setup 0.2232 [get_clocks clk_core]
set_clock_uncertainty -setup 4.686 [get_clocks clk_rx]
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
set clock_ports [get_ports {clk_core clk_rx}]
set_driving_cell -lib_cell sg13g2_buf_8 $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# lane interface, timed at the pin: the code group changes 2.0 to 70.0 ns
# after the rising edge of clk_rx
set_input_delay -clock clk_rx -min 2.0 [get_ports rx_code*]
set_input_delay -clock clk_rx -max 70.0 [get_ports rx_code*]

# core interface to the top. Every seq_, cfg_, part_ and stat_ port is
# registered in the partition and in the top, so the partition keeps 40% of
# the period and the top's wire gets 60% (4.46 ns).
set core_reference [at_mean_arrival clk_core]
set core_inputs [get_ports {cfg_* seq_*}]
set core_outputs [get_ports {part_* stat_*}]
set_input_delay {*}$core_reference -max 4.46 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 4.46 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# Scan ports are idle in functional mode. Each gets the budget of the other
# ports on its chain's clock, because a chain's last flop also drives logic.
set_input_delay {*}$core_reference -max 4.46 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_reference -max 4.46 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay -clock clk_rx -max 70.0 [get_ports {scan_in[0]}]
set_input_delay -clock clk_rx -min 2.0 [get_ports {scan_in[0]}]
set_output_delay -clock clk_rx -max 70.0 [get_ports {scan_out[0]}]
set_output_delay -clock clk_rx -min 0.0 [get_ports {scan_out[0]}]

# resets
# rst_core_n and rst_rx_n are asynchronous to every clock. In this mode each
# reaches only the reset synchronizers of its domain and the peer reset
# synchronizer on the far side of the elastic buffer, so its bound is that of
# a crossing and it has no hold check. The zero input delays only give the
# paths a launching clock, and the bound replaces their setup check.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_rx 0.0 [get_ports rst_rx_n]
set raw_resets [get_ports {rst_core_n rst_rx_n}]
set_max_delay 5.0 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# crossings
# Every sync_2ff first stage takes one signal from the other clock: the Gray
# pointers of the elastic buffer, its overflow toggle and peer state, and the
# lane's lock level and code error toggle. The bound keeps each bit well
# inside one core period and has no hold check.
set first_stages [get_pins -hierarchical *_sync/stage1*/D]
set rx_registers [all_registers -clock clk_rx]
set core_registers [all_registers -clock clk_core]
set_max_delay 5.0 -ignore_clock_latency -from $rx_registers -to $first_stages
set_false_path -hold -from $rx_registers -to $first_stages
set_max_delay 5.0 -ignore_clock_latency -from $core_registers -to $first_stages
set_false_path -hold -from $core_registers -to $first_stages

# The buffer entries are read by clk_core only after the synchronized write
# pointer shows them written, at least two core cycles after their last
# change, so the bound only keeps the read path short.
set buffer_entries [get_cells u_elastic_buffer/entries*]
set_max_delay 5.0 -ignore_clock_latency -from $buffer_entries -to [get_clocks clk_core]
set_false_path -hold -from $buffer_entries -to [get_clocks clk_core]
