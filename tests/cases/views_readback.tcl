# the block as the cluster top sees it: its LEF and one corner's Liberty, with a stub top around it
source tests/cases/views_readback_ports.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(READBACK_LEF)
read_liberty $::env(READBACK_LIB)
read_verilog tests/cases/views_readback_top.v
link_design tsp_cluster_stub

# pins of the abstract against the timing model
set master [[ord::get_db] findMaster tsp_top]
set lef_pins {}
foreach mterm [$master getMTerms] {
  lappend lef_pins [$mterm getName]
}
set lib_pins {}
foreach port [get_lib_pins tsp_top/*] {
  lappend lib_pins [get_name $port]
}
puts "abstract [$master getName]: [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
  [llength $lef_pins] pins; timing model: [llength $lib_pins] pins"
# the model also names each bus, which the abstract gives by bit only
set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
set only_lib {}
foreach pin $lib_pins {
  if {$pin ni $lef_pins && [lsearch -glob $lef_pins "$pin\\\[*"] < 0} {
    lappend only_lib $pin
  }
}
puts "pins only in the abstract: [llength $only_lef] [lrange $only_lef 0 4]"
puts "pins only in the timing model: [llength $only_lib] [lrange $only_lib 0 4]"

# cluster-level constraints
# The clock is propagated, because the model's clock-to-output arcs leave out the block's own clock tree delay,
# which OpenSTA adds back only to a propagated clock.
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]

# divided-clock ports on core_clk with the multicycle of their clock's ratio
foreach {port direction budget minimum ratio} $readback_ports {
  port_budgets $port $direction $budget $minimum
  set ends [list [expr {$direction eq "in" ? "-from" : "-to"}] [get_ports $port]]
  if {$ratio > 1} {
    set_multicycle_path -setup -end $ratio {*}$ends
    set_multicycle_path -hold -end [expr {$ratio - 1}] {*}$ends
  }
}

foreach {port direction budget minimum ratio} $readback_ports {
  lassign [port_slacks $port $direction] setup hold
  puts [format "readback %-16s %-3s setup slack %8s hold slack %8s" $port $direction $setup $hold]
}
foreach {port direction budget minimum ratio} $readback_ports {
  if {$direction eq "in"} {
    report_checks -from [get_ports $port] -path_delay min_max -format full -digits 1
  } else {
    report_checks -to [get_ports $port] -path_delay min_max -format full -digits 1
  }
}
