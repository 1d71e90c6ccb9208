name,figure,value
dawn_grf,bench_operand_latency_cycles,4
dawn_grf,bench_ops_per_cycle,0.847
dawn_grf,bench_peak_ops_per_cycle,1
dawn_grf,cell_area_um2,7437.07
dawn_grf,core_area_um2,38494.1
dawn_grf,die_area_um2,39358.4
dawn_grf,excepted_endpoints,124
dawn_grf,exceptions,11
dawn_grf,hold_slack_ns,0.00521
dawn_grf,max_delays_ns,11.111
dawn_grf,period_ns,1.111
dawn_grf,power_mw,87.0009
dawn_grf,setup_slack_ns,0.113038
dawn_grf,synth_cells,44517
dawn_grf,timed_endpoints,44919
dawn_grf,wire_length_um,578144
dawn_grf_1g,bench_operand_latency_cycles,4
dawn_grf_1g,bench_ops_per_cycle,0.847
dawn_grf_1g,bench_peak_ops_per_cycle,1
dawn_grf_1g,cell_area_um2,7437.07
dawn_grf_1g,core_area_um2,38494.1
dawn_grf_1g,die_area_um2,39358.4
dawn_grf_1g,excepted_endpoints,124
dawn_grf_1g,exceptions,11
dawn_grf_1g,hold_slack_ns,0.00521
dawn_grf_1g,max_delays_ns,11
dawn_grf_1g,period_ns,1
dawn_grf_1g,power_mw,95.9929
dawn_grf_1g,setup_slack_ns,0.002038
dawn_grf_1g,synth_cells,44517
dawn_grf_1g,timed_endpoints,44919
dawn_grf_1g,wire_length_um,578144
