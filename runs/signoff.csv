name,figure,value
vsd,bench_input_words_per_beat,3.2306
vsd,bench_vertices_per_cycle,1.0159
vsd,bench_wide_words_per_lane_cycle,0.9399
vsd,bench_words_per_lane_cycle,0.9921
vsd,cell_area_um2,10449.2
vsd,core_area_um2,22977.1
vsd,die_area_um2,24389.6
vsd,excepted_endpoints,290
vsd,exceptions,12
vsd,hold_slack_ns,-0.002229
vsd,max_delays_ns,0.909
vsd,period_ns,0.909
vsd,power_mw,82.6505
vsd,setup_slack_ns,0.015664
vsd,synth_cells,45935
vsd,timed_endpoints,68512
vsd,wire_length_um,426896
