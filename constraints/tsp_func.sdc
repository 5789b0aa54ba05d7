set_units -time ps -capacitance fF

# test pins
# functional mode: the root mux passes core_clk and every clock gate follows its enable
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# core_clk
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# slice_clk
# divide-by-2 at the slice gate and, after the clock tree, at its copies by region, high for one core_clk high
# phase. The source is the port: with the gate's clock pin as source, the timer searched for the master after
# every netlist edit and repair_design ran for over 15 minutes instead of half a minute
create_generated_clock -name slice_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_clock_reset.u_slice_gate.u_icg*/GCLK]
set_clock_uncertainty -setup 53.4 [get_clocks slice_clk]
set_clock_uncertainty -hold 8 [get_clocks slice_clk]

# cfg_clk
# divide-by-4 at the cfg gate, high for one core_clk high phase
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 9} \
  [get_pins u_clock_reset.u_cfg_gate.u_icg/GCLK]
set_clock_uncertainty -setup 106.7 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

source constraints/tsp_environment.sdc
source /opt/signoff/sdc.tcl

# engine link
set core [at_mean_arrival core_clk]
set engine_inputs [get_ports -filter "direction == input" eng_*]
set engine_outputs [get_ports -filter "direction == output" eng_*]
set_input_delay {*}$core -max 350 $engine_inputs
set_input_delay {*}$core -min 0 $engine_inputs
set_output_delay {*}$core -max 350 $engine_outputs
set_output_delay {*}$core -min 0 $engine_outputs

# divider sync and phase
set_input_delay {*}$core -max 350 [get_ports div_sync]
set_input_delay {*}$core -min 0 [get_ports div_sync]
set_output_delay {*}$core -max 350 [get_ports {div_slice_phase div_cfg_phase}]
set_output_delay {*}$core -min 0 [get_ports {div_slice_phase div_cfg_phase}]

# scan ports, static in this mode
set_input_delay {*}$core -max 350 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 350 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# slice channels
set slice [at_mean_arrival slice_clk]
set slice_inputs [get_ports -filter "direction == input" slc*]
set slice_outputs [get_ports -filter "direction == output" slc*]
set_input_delay {*}$slice -max 800 $slice_inputs
set_input_delay {*}$slice -min 120 $slice_inputs
set_output_delay {*}$slice -max 850 $slice_outputs
set_output_delay {*}$slice -min 0 $slice_outputs

# snoop channel
set snoop_inputs [get_ports -filter "direction == input" snp_*]
set snoop_outputs [get_ports -filter "direction == output" snp_*]
set_input_delay {*}$slice -max 900 $snoop_inputs
set_input_delay {*}$slice -min 0 $snoop_inputs
set_output_delay {*}$slice -max 900 $snoop_outputs
set_output_delay {*}$slice -min 0 $snoop_outputs

# APB
set cfg [at_mean_arrival cfg_clk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$cfg -max 1600 $apb_inputs
set_input_delay {*}$cfg -min 0 $apb_inputs
set_output_delay {*}$cfg -max 1600 $apb_outputs
set_output_delay {*}$cfg -min 0 $apb_outputs

source constraints/tsp_resets.sdc
