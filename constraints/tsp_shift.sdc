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

# scan ports
# the tester gets 3 ns on each side of the 10 ns shift cycle, which leaves 4 ns for the longest
# route between a scan pin and the far end of its chain
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional ports
# held or ignored by the tester while shifting, but still timed on scan_clk with the scan budget
set held_inputs [get_ports -filter "direction == input" {eng_* slc* snp_* apb_* div_sync}]
set open_outputs [get_ports -filter "direction == output" {eng_* slc* snp_* apb_* div_*}]
set_input_delay {*}$scan -max 3000 $held_inputs
set_input_delay {*}$scan -min 0 $held_inputs
set_output_delay {*}$scan -max 3000 $open_outputs
set_output_delay {*}$scan -min 0 $open_outputs

source constraints/tsp_resets.sdc
