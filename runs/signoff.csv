name,figure,value
atrato_bf,bench_beam_cycles,4374
atrato_bf,bench_outputs_missed,0
atrato_bf,cell_area_um2,405478
atrato_bf,core_area_um2,2.10959e+07
atrato_bf,die_area_um2,2.12005e+07
atrato_bf,excepted_endpoints,362
atrato_bf,exceptions,22
atrato_bf,hold_slack_ns,0.083841
atrato_bf,max_delays_ns,32.44
atrato_bf,period_ns,7.44
atrato_bf,power_mw,93.8613
atrato_bf,setup_slack_ns,0.173873
atrato_bf,synth_cells,17017
atrato_bf,timed_endpoints,13217
atrato_bf,wire_length_um,2.99631e+06
lane_partition,bench_beam_cycles,4374
lane_partition,bench_outputs_missed,0
lane_partition,cell_area_um2,1.09343e+06
lane_partition,core_area_um2,2.77466e+06
lane_partition,die_area_um2,2.80451e+06
lane_partition,excepted_endpoints,112
lane_partition,exceptions,18
lane_partition,hold_slack_ns,0.047895
lane_partition,max_delays_ns,5
lane_partition,period_ns,7.44
lane_partition,power_mw,16.236
lane_partition,setup_slack_ns,0.192541
lane_partition,synth_cells,47027
lane_partition,timed_endpoints,45758
lane_partition,wire_length_um,2.58227e+06
