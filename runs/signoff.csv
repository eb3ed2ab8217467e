name,figure,value
tumaco_lane,bench_samples_per_kcycle,4000
tumaco_lane,cell_area_um2,6788.7
tumaco_lane,core_area_um2,10805.6
tumaco_lane,die_area_um2,11259.3
tumaco_lane,excepted_endpoints,2134
tumaco_lane,exceptions,7
tumaco_lane,hold_slack_ns,0.009491
tumaco_lane,multicycles,12
tumaco_lane,period_ns,0.941176
tumaco_lane,power_mw,20.4998
tumaco_lane,setup_slack_ns,0.010539
tumaco_lane,synth_cells,39095
tumaco_lane,timed_endpoints,32527
tumaco_lane,wire_length_um,186965
