source constraints/tsp_func.sdc

# scan_en is left free here, so that repair builds its tree and the shift paths are timed for hold repair.
# Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
# once the tree is built its budget counts from the registers' mean arrival, as the other inputs' do, or the
# 32,000 scan enable pins would read 650 ps of hold misses against an ideal launch
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]

# fan-out limit for the flow's repairs alone
# Run 25's route broke the data slew limit at FF and TT on two nets that repair_design had built with 57 and 61
# loads (the scan enable of the clock gate copies and a placement repair buffer's net); their placement and global
# route estimates read 216 and 279 ps at FF against 333 routed. A limit of 32 loads bounds each such net's wire.
# Before placement 105 nets drive more than 32 loads, all of them repaired by buffer trees in any case.
set_max_fanout 32 [current_design]
