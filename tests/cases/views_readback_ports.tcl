# one port of each interface, with its interface budgets (max and min) from the ideal core_clk edge and its
# divided-clock ratio
set readback_ports {
  eng_desc_valid in 350 0 1
  eng_row_valid out 350 0 1
  slc0_rsp_valid in 800 120 2
  slc0_req_valid out 850 0 2
  snp_data_valid in 900 0 2
  snp_ack_ready out 900 0 2
  apb_psel in 1600 0 4
  apb_pready out 1600 0 4
}

proc port_budgets {port direction budget minimum} {
  if {$direction eq "in"} {
    set_input_delay -clock core_clk -max $budget [get_ports $port]
    set_input_delay -clock core_clk -min $minimum [get_ports $port]
  } else {
    set_output_delay -clock core_clk -max $budget [get_ports $port]
    set_output_delay -clock core_clk -min $minimum [get_ports $port]
    set_load 10 [get_ports $port]
  }
}

proc port_slacks {port direction} {
  set result {}
  foreach side {max min} {
    if {$direction eq "in"} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $side]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
    }
    if {[llength $paths]} {
      lappend result [format %.1f [get_property [lindex $paths 0] slack]]
    } else {
      lappend result none
    }
  }
  return $result
}
