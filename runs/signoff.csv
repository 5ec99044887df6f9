name,figure,value
rast_part,bench_cycles,19387
rast_part,bench_points_per_kcycle,422
rast_part,bench_window_end_ns,19523
rast_part,bench_window_start_ns,136
rast_part,cell_area_um2,5713.67
rast_part,core_area_um2,15618.7
rast_part,die_area_um2,16163.4
rast_part,excepted_endpoints,0
rast_part,exceptions,2
rast_part,hold_slack_ns,0.002636
rast_part,period_ns,1
rast_part,power_mw,63.2396
rast_part,setup_slack_ns,0.021067
rast_part,synth_cells,35518
rast_part,timed_endpoints,28098
rast_part,wire_length_um,243286
rast_top,bench_cycles,19387
rast_top,bench_points_per_kcycle,422
rast_top,bench_window_end_ns,19523
rast_top,bench_window_start_ns,136
rast_top,cell_area_um2,6253.8
rast_top,core_area_um2,158164
rast_top,die_area_um2,159984
rast_top,excepted_endpoints,0
rast_top,exceptions,2
rast_top,hold_slack_ns,0.004507
rast_top,period_ns,1
rast_top,power_mw,521.157
rast_top,setup_slack_ns,0.02015
rast_top,synth_cells,28873
rast_top,timed_endpoints,30208
rast_top,wire_length_um,961811
rast_top_eco,bench_cycles,19387
rast_top_eco,bench_points_per_kcycle,422
rast_top_eco,bench_window_end_ns,19523
rast_top_eco,bench_window_start_ns,136
rast_top_eco,cell_area_um2,6216.59
rast_top_eco,core_area_um2,158765
rast_top_eco,die_area_um2,160587
rast_top_eco,excepted_endpoints,0
rast_top_eco,exceptions,2
rast_top_eco,hold_slack_ns,0.005205
rast_top_eco,period_ns,1
rast_top_eco,power_mw,522.747
rast_top_eco,setup_slack_ns,0.01624
rast_top_eco,synth_cells,28823
rast_top_eco,timed_endpoints,30156
rast_top_eco,wire_length_um,963876
