name,figure,value
tumaco_lane,bench_samples_per_kcycle,4000
tumaco_lane,cell_area_um2,6870.49
tumaco_lane,core_area_um2,10805.6
tumaco_lane,die_area_um2,11259.3
tumaco_lane,excepted_endpoints,2134
tumaco_lane,exceptions,7
tumaco_lane,hold_slack_ns,0.00805
tumaco_lane,multicycles,12
tumaco_lane,period_ns,0.941176
tumaco_lane,power_mw,20.2152
tumaco_lane,setup_slack_ns,0.003812
tumaco_lane,synth_cells,39095
tumaco_lane,timed_endpoints,32527
tumaco_lane,wire_length_um,187776
tumaco_lin,bench_samples_per_kcycle,4000
tumaco_lin,cell_area_um2,5869.46
tumaco_lin,core_area_um2,104235
tumaco_lin,die_area_um2,105746
tumaco_lin,excepted_endpoints,15912
tumaco_lin,exceptions,26
tumaco_lin,hold_slack_ns,0.004756
tumaco_lin,max_delays_ns,14.9412
tumaco_lin,multicycles,12
tumaco_lin,period_ns,0.941176
tumaco_lin,power_mw,130.115
tumaco_lin,setup_slack_ns,0.012516
tumaco_lin,synth_cells,20597
tumaco_lin,timed_endpoints,30058
tumaco_lin,wire_length_um,720931
tumaco_lin_eco1,bench_samples_per_kcycle,4000
tumaco_lin_eco1,cell_area_um2,5424.97
tumaco_lin_eco1,core_area_um2,104235
tumaco_lin_eco1,die_area_um2,105746
tumaco_lin_eco1,excepted_endpoints,15557
tumaco_lin_eco1,exceptions,24
tumaco_lin_eco1,hold_slack_ns,0.007093
tumaco_lin_eco1,max_delays_ns,14.9412
tumaco_lin_eco1,multicycles,12
tumaco_lin_eco1,period_ns,0.941176
tumaco_lin_eco1,power_mw,131.154
tumaco_lin_eco1,setup_slack_ns,0.021365
tumaco_lin_eco1,synth_cells,20656
tumaco_lin_eco1,timed_endpoints,29821
tumaco_lin_eco1,wire_length_um,707940
