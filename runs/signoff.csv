name,figure,value
cmux,bench_frame_cycles,280
cmux,cell_area_um2,10349.1
cmux,core_area_um2,50584.5
cmux,die_area_um2,51574.4
cmux,excepted_endpoints,4474
cmux,exceptions,32
cmux,hold_slack_ns,0.010983
cmux,max_delays_ns,3.79
cmux,period_ns,0.93
cmux,power_mw,42.8978
cmux,setup_slack_ns,0.039115
cmux,synth_cells,40230
cmux,timed_endpoints,98482
cmux,wire_length_um,728054
cmux_eco1,bench_frame_cycles,280
cmux_eco1,cell_area_um2,10151.3
cmux_eco1,core_area_um2,50584.5
cmux_eco1,die_area_um2,51574.4
cmux_eco1,excepted_endpoints,4442
cmux_eco1,exceptions,31
cmux_eco1,hold_slack_ns,0.011094
cmux_eco1,max_delays_ns,2.79
cmux_eco1,period_ns,0.93
cmux_eco1,power_mw,42.5816
cmux_eco1,setup_slack_ns,0.029802
cmux_eco1,synth_cells,40040
cmux_eco1,timed_endpoints,98287
cmux_eco1,wire_length_um,712977
