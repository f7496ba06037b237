name,figure,value
vsd,bench_input_words_per_beat,3.2306
vsd,bench_short_words_per_lane_cycle,1
vsd,bench_vertices_per_cycle,1.0159
vsd,bench_wide_words_per_lane_cycle,1
vsd,bench_words_per_lane_cycle,1
vsd,cell_area_um2,10650.3
vsd,core_area_um2,22977.1
vsd,die_area_um2,24389.6
vsd,excepted_endpoints,281
vsd,exceptions,13
vsd,hold_slack_ns,0.002024
vsd,max_delays_ns,5.909
vsd,period_ns,0.909
vsd,power_mw,76.9533
vsd,setup_slack_ns,0.010093
vsd,synth_cells,49666
vsd,timed_endpoints,69406
vsd,wire_length_um,521761
