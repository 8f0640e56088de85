name,figure,value
atl,bench_full_line_cycles,1554
atl,cell_area_um2,1.21412e+06
atl,core_area_um2,5.19972e+06
atl,die_area_um2,5.30103e+06
atl,excepted_endpoints,4178
atl,exceptions,10
atl,hold_slack_ns,0.032152
atl,max_delays_ns,8
atl,period_ns,8
atl,power_mw,53.5126
atl,setup_slack_ns,0.11341
atl,synth_cells,39688
atl,timed_endpoints,51046
atl,wire_length_um,4.87646e+06
atl_eco,bench_full_line_cycles,1554
atl_eco,cell_area_um2,1.21412e+06
atl_eco,core_area_um2,5.19972e+06
atl_eco,die_area_um2,5.30103e+06
atl_eco,eco_cells_changed,0
atl_eco,excepted_endpoints,4180
atl_eco,exceptions,10
atl_eco,hold_slack_ns,0.032431
atl_eco,max_delays_ns,8
atl_eco,period_ns,8
atl_eco,power_mw,53.5672
atl_eco,setup_slack_ns,0.072442
atl_eco,synth_cells,40454
atl_eco,timed_endpoints,51052
atl_eco,wire_length_um,4.91312e+06
