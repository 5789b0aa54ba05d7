# the same ports timed flat, on the final database and one corner's SPEF
source tests/cases/views_readback_ports.tcl
set corner $::env(READBACK_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(VT_FLAVOURS) {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(READBACK_SPEF)

# clocks of mode func, without uncertainty or derate, as in the timing model
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_generated_clock -name slice_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_clock_reset.u_slice_gate.u_icg*/GCLK]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 9} \
  [get_pins u_clock_reset.u_cfg_gate.u_icg/GCLK]
set_propagated_clock [all_clocks]

# the same budgets from the ideal core_clk edge
# Without a multicycle an input launched on core_clk would be timed to the divided clock's edge from the core
# edge just before it, one core cycle. The multicycles count launch periods on inputs and capture periods on
# outputs, so that both are timed from a divided edge to the next, as in the cluster top.
foreach {port direction budget minimum ratio} $readback_ports {
  port_budgets $port $direction $budget $minimum
  if {$ratio > 1 && $direction eq "in"} {
    set_multicycle_path -setup -start $ratio -from [get_ports $port]
    set_multicycle_path -hold -start [expr {$ratio - 1}] -from [get_ports $port]
  } elseif {$ratio > 1} {
    set_multicycle_path -setup -end $ratio -to [get_ports $port]
    set_multicycle_path -hold -end [expr {$ratio - 1}] -to [get_ports $port]
  }
}

foreach {port direction budget minimum ratio} $readback_ports {
  lassign [port_slacks $port $direction] setup hold
  puts [format "flat     %-16s %-3s setup slack %8s hold slack %8s" $port $direction $setup $hold]
}
foreach {port direction budget minimum ratio} $readback_ports {
  if {$direction eq "in"} {
    report_checks -from [get_ports $port] -path_delay min_max -format full_clock_expanded -digits 1
  } else {
    report_checks -to [get_ports $port] -path_delay min_max -format full_clock_expanded -digits 1
  }
}
