name,figure,value
icic,bench_iterations,3
icic,bench_measured_end_ns,902304
icic,bench_measured_start_ns,40035
icic,bench_paths,256
icic,bench_symbol_cycles,1.20766e+06
icic,cell_area_um2,14207.4
icic,core_area_um2,93617.6
icic,die_area_um2,152152
icic,excepted_endpoints,304
icic,exceptions,22
icic,hold_slack_ns,0.003811
icic,max_delays_ns,0.714
icic,period_ns,0.714
icic,power_mw,287.258
icic,setup_slack_ns,0.008598
icic,synth_cells,85250
icic,timed_endpoints,48600
icic,wire_length_um,1.44844e+06
