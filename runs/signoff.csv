name,figure,value
icic,bench_iterations,3
icic,bench_measured_end_ns,902304
icic,bench_measured_start_ns,40035
icic,bench_paths,256
icic,bench_symbol_cycles,1.20766e+06
icic,cell_area_um2,14220.8
icic,core_area_um2,93617.6
icic,die_area_um2,152152
icic,excepted_endpoints,304
icic,exceptions,22
icic,hold_slack_ns,0.00885
icic,max_delays_ns,0.714
icic,period_ns,0.714
icic,power_mw,155.69
icic,setup_slack_ns,0.009156
icic,synth_cells,86388
icic,timed_endpoints,48658
icic,wire_length_um,1.42724e+06
