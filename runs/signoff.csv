name,figure,value
icic,bench_iterations,3
icic,bench_measured_end_ns,902304
icic,bench_measured_start_ns,40035
icic,bench_paths,256
icic,bench_symbol_cycles,1.20766e+06
icic,cell_area_um2,14391.5
icic,core_area_um2,93617.6
icic,die_area_um2,152152
icic,excepted_endpoints,304
icic,exceptions,22
icic,hold_slack_ns,0.013829
icic,max_delays_ns,0.714
icic,period_ns,0.714
icic,power_mw,156.115
icic,setup_slack_ns,0.018723
icic,synth_cells,86388
icic,timed_endpoints,48806
icic,wire_length_um,1.41096e+06
icic_eco1,bench_iterations,3
icic_eco1,bench_measured_end_ns,902304
icic_eco1,bench_measured_start_ns,40035
icic_eco1,bench_paths,256
icic_eco1,bench_symbol_cycles,1.20766e+06
icic_eco1,cell_area_um2,14391.5
icic_eco1,core_area_um2,93617.6
icic_eco1,die_area_um2,152152
icic_eco1,excepted_endpoints,308
icic_eco1,exceptions,22
icic_eco1,hold_slack_ns,0.013829
icic_eco1,max_delays_ns,0.714
icic_eco1,period_ns,0.714
icic_eco1,power_mw,156.115
icic_eco1,setup_slack_ns,0.018723
icic_eco1,synth_cells,84917
icic_eco1,timed_endpoints,48810
icic_eco1,wire_length_um,1.41133e+06
icic_eco2,bench_iterations,3
icic_eco2,bench_measured_end_ns,902304
icic_eco2,bench_measured_start_ns,40035
icic_eco2,bench_paths,256
icic_eco2,bench_symbol_cycles,1.20766e+06
icic_eco2,cell_area_um2,14391.5
icic_eco2,core_area_um2,93617.6
icic_eco2,die_area_um2,152152
icic_eco2,excepted_endpoints,308
icic_eco2,exceptions,22
icic_eco2,hold_slack_ns,0.013833
icic_eco2,max_delays_ns,1.071
icic_eco2,period_ns,0.714
icic_eco2,power_mw,156.116
icic_eco2,setup_slack_ns,0.018645
icic_eco2,synth_cells,87283
icic_eco2,timed_endpoints,48814
icic_eco2,wire_length_um,1.41191e+06
