set_units -time ps -capacitance fF

# test pins
# shift mode: the root mux passes scan_clk, and test_mode and scan_en hold every clock gate open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source constraints/tsp_environment.sdc
source /opt/signoff/sdc.tcl

# ports while shifting
# The tester drives every input, scan_in and the held functional inputs alike, between 1 ns and 3 ns after
# scan_clk reaches the register clock pin nearest its mean arrival, not after the edge at the scan_clk pin, and
# strobes every output in the last 3 ns of the 10 ns cycle by the same reference. The 1 ns floor is the hold
# budget: inputs change only after every register has taken the edge, so no input needs hold buffers.
set scan [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input" {scan_in* eng_* slc* snp_* apb_* div_sync}]
set shift_outputs [get_ports -filter "direction == output" {scan_out* eng_* slc* snp_* apb_* div_*}]
set_input_delay {*}$scan -max 3000 $shift_inputs
set_input_delay {*}$scan -min 1000 $shift_inputs
set_output_delay {*}$scan -max 3000 $shift_outputs
set_output_delay {*}$scan -min 0 $shift_outputs

source constraints/tsp_resets.sdc
