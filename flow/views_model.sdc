set_units -time ps -capacitance fF

# test pins
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# core_clk
# slice_clk and cfg_clk are not defined here, so core_clk reaches every register through the divider gates.
# write_timing_model then ties the slice, snoop and APB ports to core_clk, the block's only clock pin, with
# the divider gates' latency in each arc. The cluster top puts those arcs on the divided edges by multicycle.
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]

source constraints/tsp_resets.sdc
