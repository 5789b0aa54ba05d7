name,figure,value
tsp,bench_rows_per_kcycle,916
tsp,bench_rows_per_kcycle_dirty,249
tsp,bench_rows_per_kcycle_pitch256,952
tsp,bench_rows_per_kcycle_pitch65,951
tsp,bench_window_end_ns,90694
tsp,bench_window_start_ns,1804
tsp,cell_area_um2,19612.9
tsp,core_area_um2,48349.6
tsp,die_area_um2,50295.2
tsp,excepted_endpoints,124
tsp,exceptions,6
tsp,hold_slack_ns,0.004458
tsp,max_delays_ns,0.8889
tsp,period_ns,0.8889
tsp,power_mw,160.683
tsp,setup_slack_ns,0.010613
tsp,synth_cells,98686
tsp,timed_endpoints,126140
tsp,wire_length_um,1.17497e+06
