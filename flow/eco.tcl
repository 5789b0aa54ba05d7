# ECO on the routed database: the timing and electrical misses left after detailed routing, repaired on parasitics
# extracted from the routed wires, then routed again in place. Each repair runs in a session of its own at its own
# corner, since with several corners loaded a divided clock at the fast corner takes the slow corner's delay up to
# its gate (run 20: hold -115.1 ps and 6,048 endpoints with both corners loaded, against -22.6 ps with the fast
# corner alone); the router runs once, after both, since an incremental detailed route on this design takes
# about as long as a first pass.
#   ECO_STEP=setup  slow corner: buffers on the scan_out pins, slew, capacitance and fanout (repair_design), setup,
#                   then hold
#   ECO_STEP=hold   fast corner: hold
#   ECO_STEP=route  the nets that either repair changed get guides from an incremental global route and wires
#                   from the detailed router
# Hold repair may take the platform's hold buffers. Cells that a repair leaves alone keep their place (LOCKED
# while the new and resized cells are legalized), and only nets whose pins changed lose their wires;
# their names are kept in eco_nets.txt for the routing step.
set step $::env(ECO_STEP)
read_db $::env(ECO_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/tsp_flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach layers {M2-M3 M4-M5 M6-M7} {
  set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT_[string map {- _} $layers])
}
set block [ord::get_db_block]
set nets_file $::env(REPORTS_DIR)/eco_nets.txt

# parasitics of the routed wires (a net that an earlier step unwired has none until the routing step)
proc eco_parasitics {} {
  global step
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(REPORTS_DIR)/eco_$step.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no parasitics extracted from $::env(ECO_INPUT)"
  }
  read_spef $spef
}

proc eco_figures {label} {
  global step
  set figures {}
  foreach {name value} [list "setup WNS" [sta::worst_slack_cmd max] "TNS" [sta::total_negative_slack_cmd max] \
                          "hold WNS" [sta::worst_slack_cmd min]] {
    lappend figures "$name [format %.1f [sta::time_sta_ui $value]] ps"
  }
  puts "eco $step at $::env(LIBRARY_CORNERS), $label: [join $figures {, }]"
}

if {$step eq "route"} {
  # the changed nets are marked for the incremental global route by taking one pin off and back on
  set names [split [string trim [read [set channel [open $nets_file]]]] "\n"]
  close $channel
  global_route -start_incremental
  set marked 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
    incr marked
  }
  puts "eco route: [llength $names] nets changed by the repairs, $marked of them routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  if {$marked > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 \
      -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  eco_parasitics
  eco_figures "after routing"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  write_db $::env(ECO_OUTPUT)
  exit
}

eco_parasitics
eco_figures "before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# what each cell and net is before the repair
remove_fillers
set before_master [dict create]
set before_place [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_place [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before_pins [$net getName] [net_pins $net]
}

if {$step eq "setup"} {
  # each scan_out pin gets a buffer between it and the gate that holds it low in mode func (the stitch drives the
  # pin from the gate itself)
  foreach port [get_ports scan_out*] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![string match BUF* $driver]} {
      insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [$net getName]
    }
  }
  # the resizer judges slew and capacitance on its own parasitics, which read_spef does not give it: on run 20's
  # route, with the extracted parasitics alone, it found 8 slew misses where sign-off found 168 (the scan enable's
  # leaves to the clock-gate copies, up to 563 ps). The global route's estimate of the routed nets agreed with
  # extraction on those pins (560.5 ps) and on setup (-125.3 against -125.2 ps), so the setup repair uses it.
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
  eco_figures "after setup repair on global-route parasitics"
  # hold at the slow corner too, where the clock is latest: sign-off's hold misses at SS on run 20's route were
  # scan inputs, which the fast corner's repair does not see; on the extracted parasitics, which the global route's
  # estimate makes optimistic for hold (+7.5 against -16.9 ps)
  read_spef $::env(REPORTS_DIR)/eco_$step.spef
}
if {$::env(HOLD_DELAY_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
eco_figures "after repair, before routing"

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins were added, removed, resized or moved lose their wires
set changed_insts 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_master $name] || [dict get $before_master $name] ne [[$inst getMaster] getName]
      || [dict get $before_place $name] ne [$inst getLocation]} {
    incr changed_insts
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
set unwired 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco $step: [llength [$block getInsts]] cells, $changed_insts new, resized or moved,\
  [dict size $dirty] nets changed, $unwired of them unwired"

# the setup step starts the list of changed nets, the hold step adds to it
set channel [open $nets_file [expr {$step eq "setup" ? "w" : "a"}]]
foreach name [dict keys $dirty] {
  puts $channel $name
}
close $channel
write_db $::env(ECO_OUTPUT)
