# clocks, every one from its own port at the tester's 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_rx -period 40.0 [get_ports clk_rx]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode: reset synchronizers transparent, scan_en timed
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both raw resets inactive while it shifts. They are
# timed in the functional mode.
set_case_analysis 1 [get_ports {rst_core_n rst_rx_n}]

# drivers and loads
set clock_ports [get_ports {clk_core clk_rx}]
set_driving_cell -lib_cell sg13g2_buf_8 $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# lane side ports, 20 ns each way
set rx_reference [at_mean_arrival clk_rx]
set rx_inputs [get_ports {rx_code* scan_in[0]}]
set_input_delay {*}$rx_reference -max 20.0 $rx_inputs
set_input_delay {*}$rx_reference -min 0.0 $rx_inputs
set_output_delay {*}$rx_reference -max 20.0 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_reference -min 0.0 [get_ports {scan_out[0]}]

# core side ports, 20 ns each way
set core_reference [at_mean_arrival clk_core]
set core_inputs [get_ports {cfg_* seq_* scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {part_* stat_* scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_reference -max 20.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
# The scan enable is budgeted against the core tree, the later of the two,
# so that it reaches the lane registers after their own edge as well.
set_input_delay {*}$core_reference -max 20.0 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_en]
set_output_delay {*}$core_reference -max 20.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# crossings
# The functional paths between the two clocks end in sync_2ff first stages
# or, for the buffer entries, in a register loaded only after the
# synchronized pointer qualifies them. They are asynchronous in operation,
# so they keep the crossing bound of the functional mode and have no hold
# check in this mode either.
set first_stages [get_pins -hierarchical *_sync/stage1*/D]
set rx_registers [all_registers -clock clk_rx]
set core_registers [all_registers -clock clk_core]
set_max_delay 5.0 -ignore_clock_latency -from $rx_registers -to $first_stages
set_false_path -hold -from $rx_registers -to $first_stages
set_max_delay 5.0 -ignore_clock_latency -from $core_registers -to $first_stages
set_false_path -hold -from $core_registers -to $first_stages

# The buffer entries keep their functional bound, read only after the
# synchronized pointer qualifies them.
set buffer_entries [get_cells u_elastic_buffer/entries*]
set_max_delay 5.0 -ignore_clock_latency -from $buffer_entries -to [get_clocks clk_core]
set_false_path -hold -from $buffer_entries -to [get_clocks clk_core]
