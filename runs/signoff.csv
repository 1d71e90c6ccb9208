name,figure,value
dawn_grf,bench_operand_latency_cycles,4
dawn_grf,bench_ops_per_cycle,0.832
dawn_grf,bench_peak_ops_per_cycle,1
dawn_grf,cell_area_um2,7485.27
dawn_grf,core_area_um2,38494.1
dawn_grf,die_area_um2,39358.4
dawn_grf,excepted_endpoints,124
dawn_grf,exceptions,11
dawn_grf,hold_slack_ns,0.00502
dawn_grf,max_delays_ns,11.111
dawn_grf,period_ns,1.111
dawn_grf,power_mw,87.2859
dawn_grf,setup_slack_ns,0.001078
dawn_grf,synth_cells,43432
dawn_grf,timed_endpoints,44139
dawn_grf,wire_length_um,579985
