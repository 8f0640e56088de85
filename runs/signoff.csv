name,figure,value
atl,bench_full_line_cycles,1554
atl,cell_area_um2,1.14341e+06
atl,core_area_um2,5.19972e+06
atl,die_area_um2,5.30103e+06
atl,excepted_endpoints,4100
atl,exceptions,10
atl,hold_slack_ns,0.049793
atl,max_delays_ns,8
atl,period_ns,8
atl,power_mw,49.403
atl,setup_slack_ns,0.293329
atl,synth_cells,39688
atl,timed_endpoints,50716
atl,wire_length_um,4.82278e+06
