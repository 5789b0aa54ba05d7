name,figure,value
tsp,bench_rows_per_kcycle,908
tsp,bench_rows_per_kcycle_dirty,247
tsp,bench_rows_per_kcycle_pitch65,944
tsp,bench_window_end_ns,90694
tsp,bench_window_start_ns,1804
tsp,synth_cells,94600
