name,figure,value
cmux,bench_frame_cycles,280
cmux,cell_area_um2,8048.77
cmux,core_area_um2,39093.6
cmux,die_area_um2,40000
cmux,excepted_endpoints,4538
cmux,exceptions,31
cmux,hold_slack_ns,0.004467
cmux,max_delays_ns,2.79
cmux,period_ns,0.93
cmux,power_mw,76.844
cmux,setup_slack_ns,0.032624
cmux,synth_cells,32941
cmux,timed_endpoints,69849
cmux,wire_length_um,553707
