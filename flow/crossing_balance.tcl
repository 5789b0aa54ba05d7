read_db $::env(FLOW_DIR)/cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/tsp_flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(MIN_CLOCK_LAYER)
set_propagated_clock [all_clocks]

# latencies as the clock report reads them
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
estimate_parasitics -placement

# domain and latest clock pin of each register and macro
array set domain {}
array set latency {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set inst [get_name [$pin instance]]
  set arrival [get_property $pin arrival_max_rise]
  set domain($inst) [get_name $clocks]
  if {![info exists latency($inst)] || $arrival > $latency($inst)} {
    set latency($inst) $arrival
  }
}

# window of each slice_clk register among its core_clk partners
# The partners are every core_clk register and macro in its fan-out and fan-in, not only those on the worst path
# to each endpoint: the four request ports' loaded flags reach the same 2,019 core endpoints, and the clock
# report names whichever flag is earliest.
set target $::env(CROSSING_SKEW_TARGET)
set limit 80
set pending {}
array set lower {}
array set upper {}
foreach inst [array names domain] {
  if {$domain($inst) ne "slice_clk"} continue
  set cell [get_cells $inst]
  set partners {}
  foreach pin [concat [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] \
    [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat]] {
    set partner [get_name [$pin instance]]
    if {[info exists domain($partner)] && $domain($partner) eq "core_clk"} {
      lappend partners $latency($partner)
    }
  }
  if {![llength $partners]} continue
  set lower($inst) [expr {[tcl::mathfunc::max {*}$partners] - $target}]
  set upper($inst) [expr {[tcl::mathfunc::min {*}$partners] + $limit}]
  if {$latency($inst) < $lower($inst)} {
    lappend pending $inst
  }
  if {$latency($inst) > $upper($inst)} {
    puts [format "crossing balance: %s at %.1f ps is later than its window (%.1f to %.1f ps), which a delay can't mend" \
      $inst $latency($inst) $lower($inst) $upper($inst)]
  }
}
set early [lsort $pending]
puts "crossing balance: [array size lower] slice_clk registers with core_clk partners, [llength $early] early by more than the target"

# delay cells on the leaf connections
# each round puts one cell ahead of the registers that are still early, shared by those on one net, so that
# each register leaves the chain where it reaches its window
set added 0
set round 0
while {[llength $pending] && $round < 8} {
  incr round
  set groups {}
  foreach inst $pending {
    set pin [get_pins $inst/CLK]
    dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  dict for {net pins} $groups {
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [get_nets $net] -load_pins $pins -buffer_name clock_crossing_delay
    incr added
  }
  estimate_parasitics -placement
  # a register can fall back out of its window when the next round takes load off its net
  set pending {}
  foreach inst $early {
    if {[get_property [get_pins $inst/CLK] arrival_max_rise] < $lower($inst)} {
      lappend pending $inst
    }
  }
}
puts "crossing balance: $added delay cells in $round rounds, [llength $pending] registers still early"
foreach inst $early {
  set arrival [get_property [get_pins $inst/CLK] arrival_max_rise]
  set result [expr {$arrival >= $lower($inst) && $arrival <= $upper($inst) ? "inside" : "OUTSIDE"}]
  puts [format "crossing balance: %-50s %6.1f -> %6.1f ps, window %6.1f to %6.1f  %s" $inst $latency($inst) $arrival \
    $lower($inst) $upper($inst) $result]
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $::env(FLOW_DIR)/cts_balanced.odb
