name,figure,value
tsp,bench_rows_per_kcycle,915
tsp,bench_rows_per_kcycle_dirty,249
tsp,bench_rows_per_kcycle_pitch256,953
tsp,bench_rows_per_kcycle_pitch65,954
tsp,bench_window_end_ns,90694
tsp,bench_window_start_ns,1804
tsp,cell_area_um2,19563.1
tsp,core_area_um2,48349.6
tsp,die_area_um2,50295.2
tsp,excepted_endpoints,124
tsp,exceptions,6
tsp,hold_slack_ns,0.000825
tsp,max_delays_ns,0.8889
tsp,period_ns,0.8889
tsp,power_mw,161.039
tsp,setup_slack_ns,0.010254
tsp,synth_cells,99446
tsp,timed_endpoints,126652
tsp,wire_length_um,1.17184e+06
