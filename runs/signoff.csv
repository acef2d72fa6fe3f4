name,figure,value
ldpc_slice,bench_interval_cycles,1862
ldpc_slice,bench_processors,2
ldpc_slice,cell_area_um2,22588.8
ldpc_slice,core_area_um2,76142.9
ldpc_slice,die_area_um2,77339.6
ldpc_slice,excepted_endpoints,464
ldpc_slice,exceptions,16
ldpc_slice,hold_slack_ns,-0.014807
ldpc_slice,interval_cycles_x_processors,3724
ldpc_slice,max_delays_ns,0.95
ldpc_slice,period_ns,0.95
ldpc_slice,power_mw,147.756
ldpc_slice,setup_slack_ns,-0.091915
ldpc_slice,synth_cells,125988
ldpc_slice,timed_endpoints,132870
ldpc_slice,wire_length_um,2.69157e+06
