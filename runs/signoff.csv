name,figure,value
tsp,bench_rows_per_kcycle,908
tsp,bench_rows_per_kcycle_dirty,247
tsp,bench_rows_per_kcycle_pitch65,944
tsp,bench_window_end_ns,90694
tsp,bench_window_start_ns,1804
tsp,cell_area_um2,18546.7
tsp,core_area_um2,48349.6
tsp,die_area_um2,50295.2
tsp,hold_slack_ns,0.003581
tsp,period_ns,0.8889
tsp,power_mw,155.797
tsp,setup_slack_ns,0.017472
tsp,synth_cells,94600
tsp,wire_length_um,1.08978e+06
