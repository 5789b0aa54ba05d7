# Repair on the global route's parasitics, in four sessions (GR_REPAIR_CHECK), each followed by an incremental
# global route of the nets that the repair and the legalization changed. The placement estimate, on which the
# repairs after the tree run, does not see how far the router takes the long buffered nets.
#   setup        slow corner alone: slew and capacitance, setup, then slew and capacitance again; no unbuffering,
#                which would take out the hold cells of the repairs after the tree
#   hold_core    slow and fast corners: hold at FF at GR_HOLD_MARGIN on paths that neither start nor end on a
#                divided clock, with setup at SS in view (as after the tree); the divided-clock paths keep the
#                fast corner's repair after the tree (with several corners loaded their latency at FF takes the
#                slow corner's delay up to the gate)
#   slew_fast    fast corner alone: slew and capacitance at FF at GR_FAST_SLEW_MARGIN, then hold at FF at
#                GR_FAST_HOLD_MARGIN on the paths that start or end on a divided clock, off the nets that hold_core
#                lists as short of setup at SS. The loads' input
#                capacitance is about 18% higher at FF than at SS (AO22x1 A2: 0.451 against 0.381 fF in RVT), so a
#                net whose slew is set by its wire reads higher at FF: run 26's net9038 (30 loads, BUFx10 driver)
#                was within the SS repair's target and read 329.7 ps at FF on the route's extraction, against the
#                limit of 320; run 27's global route read that pin at 283.3 ps at FF, 14% under the extraction
#   setup_final  slow corner alone: setup again by sizing and Vt only, which add no cell to a path
# Trials on run 22's global route (same tree): setup at SS -115.7 ps and 47 slew misses as routed; +7.5 ps and 4
# misses after the setup session; hold at FF -20.9 ps after it (-12.5 before) and +1.0 ps after hold_core (501
# buffers), which left setup at SS at -7.5 ps. A hold session at FF alone, with the nets under 150 ps of setup
# slack at SS kept from it (27,833 nets), left -5.7 ps on two SRAM write data scan inputs.
read_db $::env(REPAIR_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/tsp_flow.sdc
source flow/gate_enable_margin.tcl
gate_enable_margin
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach layers {M2-M3 M4-M5 M6-M7} {
  set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT_[string map {- _} $layers])
}
set check $::env(GR_REPAIR_CHECK)
set block [ord::get_db_block]

proc figures {label} {
  set figures {}
  foreach {name value} [list "setup WNS" [sta::worst_slack_cmd max] "TNS" [sta::total_negative_slack_cmd max] \
                          "hold WNS" [sta::worst_slack_cmd min]] {
    lappend figures "$name [format %.1f [sta::time_sta_ui $value]] ps"
  }
  lappend figures "slew misses [sta::max_slew_violation_count]" "capacitance misses [sta::max_capacitance_violation_count]"
  puts "global route repair $::env(GR_REPAIR_CHECK) at $::env(LIBRARY_CORNERS), $label: [join $figures {, }]"
}

# The cells of the clock network (every cell on a net that reaches a register's clock pin, and on the tree's own
# nets) as they stand before the repair. In run 23 the legalization after each repair turned 38,092 cells that the
# flow's mirroring had flipped back to their row's orientation, with no displacement; their nets were routed
# again, and the router gives the clock layers only to clock nets that reach no register clock pin, so 2,250 of
# 2,766 clock nets, the leaf nets of the clock gate copies among them, went from M4 and M5 down to M2 and M3
# (79% of the gate copies' wire against 9% in run 22), and clock pin slew at TT rose from 43.5 to 91.2 ps on the
# worst copy's registers. The clock cells that a repair leaves as they were are therefore held in place (FIRM)
# while the new and resized cells are legalized, and their nets keep their routes.
set clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} { dict set clock_nets [$net getName] $net }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] $net }
}
set clock_cells [dict create]
dict for {name net} $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set clock_cells [$inst getName] [[$inst getMaster] getName]
  }
}
puts "clock network: [dict size $clock_nets] nets, [dict size $clock_cells] cells"

# legalize what the repair changed and route the nets that moved
proc reroute {label} {
  set block [ord::get_db_block]
  set held {}
  dict for {name master} $::clock_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "clock cells held in place for the legalization ($label): [llength $held]"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/global_route_repair_$label.rpt
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -global_routing
  figures "after the incremental route ($label)"
}

estimate_parasitics -global_routing
figures "before"
if {$check eq "setup"} {
  repair_design -slew_margin $::env(GR_SLEW_MARGIN)
  reroute design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "sizeup,swap,buffer,vt_swap"
  reroute setup
  repair_design -slew_margin $::env(GR_SLEW_MARGIN)
  reroute design_again
} elseif {$check eq "slew_fast"} {
  repair_design -slew_margin $::env(GR_FAST_SLEW_MARGIN)
  reroute slew_fast
  # Hold at FF on the divided-clock paths, which no session on the global route repaired before: run 29 read a
  # worst hold of +0.6 ps here with no repair, and missed hold at sign-off by 6.5 ps on a snoop data input whose
  # register sits on a late region of the slice tree. core_clk paths were repaired in hold_core with SS in view; this exception
  # exists in this repair session only, never in the constraints.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
  set protected {}
  set channel [open $::env(REPORTS_DIR)/global_route_hold_protected_nets.txt]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL"} {
      $net setDoNotTouch 1
      lappend protected $net
    }
  }
  close $channel
  puts "nets kept from this repair: [llength $protected]"
  if {$::env(HOLD_DELAY_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  }
  repair_timing -hold -hold_margin $::env(GR_FAST_HOLD_MARGIN) -max_buffer_percent 2
  foreach net $protected {
    $net setDoNotTouch 0
  }
  reroute hold_fast
} elseif {$check eq "setup_final"} {
  # setup at SS once more after the hold cells, by sizing and Vt alone, which add no cell to a path
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "sizeup,swap,vt_swap"
  reroute setup_final
} elseif {$check eq "hold_core"} {
  # slow and fast corners: hold at FF on paths that neither start nor end on a divided clock, with setup at SS
  # in view (as after the tree); this exception exists in this repair session only, never in the constraints
  set divided [get_clocks {slice_clk cfg_clk}]
  set_false_path -hold -from $divided
  set_false_path -hold -to $divided
  if {$::env(HOLD_DELAY_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  }
  # The scan inputs change 20 ps earlier than the constraints say, as in the session after the tree: each input
  # buffer drives a long wire to a register clocked after the port's reference, and run 30 missed hold at sign-off
  # by 7.6 ps at FF on scan_in[11], where the Vt-swap ECO had no cell of the path left to slow.
  set_input_delay {*}[at_mean_arrival core_clk] -min -20 [get_ports scan_in*]
  repair_timing -hold -hold_margin $::env(GR_HOLD_MARGIN) -max_buffer_percent 5
  reroute hold_core
  # nets whose driver has less than HOLD_PROTECT_SLACK of setup slack at SS, which the fast corner's session
  # below leaves alone (as after the tree, flow/cts_repair.tcl)
  set protect [open $::env(REPORTS_DIR)/global_route_hold_protected_nets.txt w]
  set protected 0
  foreach net [get_nets -hierarchical *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set slack [get_property $driver slack_max]
    if {$slack ne "" && $slack < $::env(HOLD_PROTECT_SLACK)} {
      puts $protect [get_full_name $net]
      incr protected
    }
  }
  close $protect
  puts "nets kept from the fast corner's hold repair: $protected"
} else {
  error "GR_REPAIR_CHECK $check is not setup, hold_core, slew_fast or setup_final"
}
check_placement -verbose
global_connect
write_db $::env(REPAIR_OUTPUT)
