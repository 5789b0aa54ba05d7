source constraints/tsp_func.sdc

# scan_en is left free here, so that repair builds its tree and the shift paths are timed for hold repair.
# Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]
