name,figure,value
atl,bench_full_line_cycles,1554
atl,cell_area_um2,1.19197e+06
atl,core_area_um2,5.19972e+06
atl,die_area_um2,5.30103e+06
atl,excepted_endpoints,4100
atl,exceptions,10
atl,hold_slack_ns,0.043734
atl,max_delays_ns,8
atl,period_ns,8
atl,power_mw,52.2061
atl,setup_slack_ns,0.187671
atl,synth_cells,39688
atl,timed_endpoints,50860
atl,wire_length_um,4.85529e+06
atl_eco,bench_full_line_cycles,1554
atl_eco,cell_area_um2,1.19411e+06
atl_eco,core_area_um2,5.19972e+06
atl_eco,die_area_um2,5.30103e+06
atl_eco,eco_cells_changed,189
atl_eco,excepted_endpoints,4110
atl_eco,exceptions,10
atl_eco,hold_slack_ns,0.045479
atl_eco,max_delays_ns,8
atl_eco,period_ns,8
atl_eco,power_mw,52.2728
atl_eco,setup_slack_ns,0.004954
atl_eco,synth_cells,39649
atl_eco,timed_endpoints,50882
atl_eco,wire_length_um,4.89501e+06
