name,figure,value
cmux,bench_frame_cycles,280
cmux,cell_area_um2,10099.9
cmux,core_area_um2,50584.5
cmux,die_area_um2,51574.4
cmux,excepted_endpoints,4442
cmux,exceptions,31
cmux,hold_slack_ns,0.012128
cmux,max_delays_ns,2.79
cmux,period_ns,0.93
cmux,power_mw,42.4725
cmux,setup_slack_ns,0.030555
cmux,synth_cells,39743
cmux,timed_endpoints,98017
cmux,wire_length_um,708476
