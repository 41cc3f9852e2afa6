name,figure,value
cmux,bench_frame_cycles,280
cmux,cell_area_um2,8097.63
cmux,core_area_um2,39093.6
cmux,die_area_um2,40000
cmux,excepted_endpoints,4538
cmux,exceptions,31
cmux,hold_slack_ns,0.001501
cmux,max_delays_ns,2.79
cmux,period_ns,0.93
cmux,power_mw,42.0086
cmux,setup_slack_ns,0.043193
cmux,synth_cells,33111
cmux,timed_endpoints,69894
cmux,wire_length_um,571705
