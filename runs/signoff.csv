name,figure,value
ldpc_slice,bench_interval_cycles,1862
ldpc_slice,bench_processors,2
ldpc_slice,cell_area_um2,27542.6
ldpc_slice,core_area_um2,76142.9
ldpc_slice,die_area_um2,77339.6
ldpc_slice,excepted_endpoints,464
ldpc_slice,exceptions,17
ldpc_slice,hold_slack_ns,0.003476
ldpc_slice,interval_cycles_x_processors,3724
ldpc_slice,max_delays_ns,0.95
ldpc_slice,period_ns,0.95
ldpc_slice,power_mw,186.723
ldpc_slice,setup_slack_ns,-0.230675
ldpc_slice,synth_cells,124043
ldpc_slice,timed_endpoints,127176
ldpc_slice,wire_length_um,2.63425e+06
