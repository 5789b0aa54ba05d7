name,figure,value
tsp,bench_rows_per_kcycle,914
tsp,bench_rows_per_kcycle_dirty,250
tsp,bench_rows_per_kcycle_pitch256,947
tsp,bench_rows_per_kcycle_pitch65,949
tsp,bench_window_end_ns,90694
tsp,bench_window_start_ns,1804
tsp,cell_area_um2,18822.2
tsp,core_area_um2,48349.6
tsp,die_area_um2,50295.2
tsp,excepted_endpoints,124
tsp,exceptions,6
tsp,hold_slack_ns,0.00324
tsp,max_delays_ns,0.8889
tsp,period_ns,0.8889
tsp,power_mw,155.527
tsp,setup_slack_ns,0.010096
tsp,synth_cells,94700
tsp,timed_endpoints,126156
tsp,wire_length_um,1.10151e+06
