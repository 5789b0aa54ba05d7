name,figure,value
tsp,bench_rows_per_kcycle,917
tsp,bench_rows_per_kcycle_dirty,247
tsp,bench_rows_per_kcycle_pitch65,944
tsp,bench_window_end_ns,12471
tsp,bench_window_start_ns,1804
tsp,cell_area_um2,19512.8
tsp,core_area_um2,48349.6
tsp,die_area_um2,50295.2
tsp,excepted_endpoints,32
tsp,exceptions,6
tsp,hold_slack_ns,-0.102502
tsp,max_delays_ns,0.8889
tsp,period_ns,0.8889
tsp,setup_slack_ns,-0.743753
tsp,synth_cells,95060
tsp,timed_endpoints,123130
tsp,wire_length_um,1.16938e+06
