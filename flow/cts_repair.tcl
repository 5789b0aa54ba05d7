# Repair after the tree, on the placement estimate, in three sessions (REPAIR_CHECK):
#   setup      slow corner alone: the scan_out port buffers, slew and capacitance, setup, then hold at SS
#   hold_core  slow and fast corners: hold at FF on paths that neither start nor end on a divided clock, with
#              setup at SS in view, so that no hold cell lands on a path that setup at SS can't spare it. In run
#              21 every one of the ten worst setup paths at SS (-120.9 ps) held one HB4xp67 (143 ps at SS) that
#              the fast corner's repair had put there, since that session saw no slow corner.
#   hold       fast corner alone: hold on every path that starts or ends on a divided clock (where run 21's route
#              missed hold, so at CTS_HOLD_MARGIN, where hold_core repairs at HOLD_MARGIN): with several corners
#              loaded, a divided clock at the fast corner takes the slow corner's delay up to its gate (run 20:
#              -115.1 ps on 6,048 endpoints that the fast corner alone does not miss)
read_db $::env(REPAIR_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/tsp_flow.sdc
source flow/gate_enable_margin.tcl
gate_enable_margin
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(MIN_CLOCK_LAYER)
set check $::env(REPAIR_CHECK)
if {$check eq "setup"} {
  source flow/port_buffers.tcl
  puts "scan_out ports buffered: [buffer_scan_out_ports $::env(SCAN_OUT_BUFFER)]"
}
estimate_parasitics -placement

proc repair_hold {margin} {
  # the platform's hold buffers (HB1xp67 to HB4xp67) are barred by its dont-use list with every other cell of
  # fractional drive; the repair may take them, since one gives about three times a BUFx2's delay at FF and the
  # SRAM inputs need about 50 ps of hold each
  if {$::env(HOLD_DELAY_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent 20
}

if {$check eq "setup"} {
  # Slew and capacitance on the nets that the tree stage made: the scan enable to the clock gates' copies
  # reached 563.9 ps at SS in run 21, since no repair_design ran after the copies were made. The func constraints
  # hold test_mode at 0, and the resizer repairs no net under case analysis, so test_mode is freed for this
  # repair alone (its net reached 480 to 520 ps at SS in run 21); sign-off judges its slew in both modes.
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
  # hold at SS, where the clock is latest (run 21: -21.4 ps at SS on scan_in and snoop data paths, which no
  # repair at FF saw), with setup at the same corner in view
  repair_hold $::env(CTS_HOLD_MARGIN)
} elseif {$check eq "hold_core"} {
  # the divided-clock paths are left to the fast corner's own session (this session's figures for them mix the
  # corners); this exception exists in this repair session only, never in the constraints
  set divided [get_clocks {slice_clk cfg_clk}]
  set_false_path -hold -from $divided
  set_false_path -hold -to $divided
  # at the ECO's margin: run 21's routed core_clk paths met hold with it; at 25 ps this session found 27,543
  # endpoints within the margin and inserted 22,087 buffers (+9.4% of cell area; run 22's first try, stopped),
  # as 15 ps had found 28,500 on the first floorplan, most of them scan shift paths (run 12)
  # The scan inputs are core_clk ports whose hold the placement estimate reads about 25 ps better than the routed
  # design (run 21: -20.2 ps at FF from scan_in[9] after a repair to +5 ps), so in this session they change 20 ps
  # earlier than the constraints say, which gives them the divided paths' 25 ps
  set_input_delay {*}[at_mean_arrival core_clk] -min -20 [get_ports scan_in*]
  repair_hold $::env(HOLD_MARGIN)
  # Nets on which setup at SS can't spare a hold cell, for the fast corner's session, which sees no SS: a net
  # whose driver has less than HOLD_PROTECT_SLACK of setup slack (the slow corner's, with both loaded; an
  # HB4xp67 takes about 143 ps at SS). Without this, that session's cells on the slice request write data
  # registers read -115.7 ps of setup at SS at global route (a trial on run 22's first tree).
  set protect [open $::env(REPORTS_DIR)/hold_protected_nets.txt w]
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
} elseif {$check eq "hold"} {
  # core_clk to core_clk paths were repaired in hold_core, with setup at SS in view; at 25 ps this session found
  # 31,259 endpoints within the margin when it judged them too (a trial on run 22's database, stopped at the
  # buffer limit), so their hold is set false in this session alone
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
  set protected {}
  set channel [open $::env(REPORTS_DIR)/hold_protected_nets.txt]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [[ord::get_db_block] findNet $name]
    if {$name ne "" && $net ne "NULL"} {
      $net setDoNotTouch 1
      lappend protected $net
    }
  }
  close $channel
  puts "nets kept from this repair: [llength $protected]"
  repair_hold $::env(CTS_HOLD_MARGIN)
  foreach net $protected {
    $net setDoNotTouch 0
  }
} else {
  error "REPAIR_CHECK $check is not setup, hold_core or hold"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $::env(REPAIR_OUTPUT)
