# ECO on the routed database: the timing and electrical misses left after detailed routing, repaired on parasitics
# extracted from the routed wires, then routed again in place. Each repair runs in a session of its own at its own
# corner, since with several corners loaded a divided clock at the fast corner takes the slow corner's delay up to
# its gate (run 20: hold -115.1 ps and 6,048 endpoints with both corners loaded, against -22.6 ps with the fast
# corner alone); the router runs once, after all three, since an incremental detailed route on this design takes
# about as long as a first pass.
#   ECO_STEP=setup  slow corner: slew, capacitance and fanout (repair_design) and setup on the placement
#                   estimate, then hold on the extracted parasitics
#   ECO_STEP=clock  typical corner, where sign-off holds clock pins to 60 ps: each clock leaf driver (a functional
#                   clock gate's copy or a tree buffer) whose registers see a slower clock edge is sized up
#   ECO_STEP=hold   fast corner: buffers on the scan_out pins, then hold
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

# parasitics of the routed wires (a net that an earlier step unwired has none until the routing step), extracted
# from a copy of this session's database by flow/extract.tcl in a session of its own: extraction reorders the
# wires of the database that it reads and drops the router's patches, and this session writes its database
proc eco_parasitics {} {
  global step
  set odb $::env(REPORTS_DIR)/eco_${step}_extract.odb
  set spef $::env(REPORTS_DIR)/eco_$step.spef
  file delete $spef
  write_db $odb
  exec env EXTRACT_INPUT=$odb EXTRACT_OUTPUT=$spef openroad -no_init -no_splash -exit \
    -log $::env(REPORTS_DIR)/eco_${step}_extract.log flow/extract.tcl >@ stdout 2>@ stderr
  file delete $odb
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
  # (sta::max_fanout_violation_count stopped with a segmentation fault in CheckFanouts)
  lappend figures "slew misses [sta::max_slew_violation_count]" "capacitance misses [sta::max_capacitance_violation_count]"
  puts "eco $step at $::env(LIBRARY_CORNERS), $label: [join $figures {, }]"
}

if {$step eq "route"} {
  # The changed nets lost their wires in the repair steps. An incremental global route begun in a session that
  # read the database routes only the nets that it is told of, and leaves the others without routes (RSZ-0074 in
  # a trial), so the whole design is routed globally again, which gives every net a guide; the detailed router
  # then gets the whole design with the wires that stand.
  set names [split [string trim [read [set channel [open $nets_file]]]] "\n"]
  close $channel
  set marked 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      incr marked
    }
  }
  puts "eco route: [llength $names] nets changed by the repairs, $marked of them without wires"
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  if {$marked > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  eco_parasitics
  eco_figures "after routing"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  write_db $::env(ECO_OUTPUT)
  # the recipe accepts the router's exit status only after this mark (flow/flow.mk)
  set mark [open $::env(ECO_OUTPUT).written w]
  puts $mark "$::env(ECO_OUTPUT) written"
  close $mark
  exit
}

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

if {$step eq "hold"} {
  # each scan_out pin without an output buffer gets one (the flow's repair stage makes them since run 22, so
  # this finds none on a database built since); made in the hold step, whose repair reads the extracted
  # parasitics only: an estimate after an edit in the same session stopped with EST-0104, and the estimate from
  # the global route stops on new nets, which have no guide (EST-0005)
  source flow/port_buffers.tcl
  set port_buffers [buffer_scan_out_ports $::env(SCAN_OUT_BUFFER)]
  puts "eco hold: $port_buffers scan_out pins buffered with $::env(SCAN_OUT_BUFFER)"
}

# the netlist is edited before any parasitics are read: an estimate after an edit in this session stopped with
# EST-0104 (inconsistent parasitics state)
eco_parasitics
eco_figures "before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$step eq "setup"} {
  # The resizer judges slew and capacitance on its own parasitics, which read_spef does not give it: on run 20's
  # route, with the extracted parasitics alone, it found 8 slew misses where sign-off found 168. The estimate from
  # the global route's guides stopped on this run's routed database (RSZ-0074, a net whose route reaches one of its
  # two pins, both with the guides that the database keeps and after a new global route), so slew, capacitance and
  # setup are repaired on the estimate from placement, and the figures after it are read again on the extracted
  # parasitics.
  estimate_parasitics -placement
  # The func constraints hold test_mode at 0, and the resizer repairs no net under case analysis, so the test_mode
  # net (one BUFx2 to the 16 scan_out gates along the south edge and the clock-reset unit's gates, 480 to 520 ps
  # at SS on a trial) is freed for the slew repair alone; sign-off judges its slew in both modes
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
  eco_figures "after setup repair, on the placement estimate"
  # hold at the slow corner too, where the clock is latest: sign-off's hold misses at SS on run 20's route were
  # scan inputs, which the fast corner's repair does not see; on the extracted parasitics, which the global route's
  # estimate makes optimistic for hold (+7.5 against -16.9 ps)
  read_spef $::env(REPORTS_DIR)/eco_$step.spef
  eco_figures "after setup repair, on the extracted parasitics (changed nets without wires)"
}
if {$step eq "clock"} {
  # Clock pin slew at TT: in run 20, 2,043 of 28,831 clock pins were over 60 ps (74.5 ps at worst), and at the
  # tree on placement parasitics every pin over the limit hung on a functional clock gate's copy (ICGx2 to
  # ICGx5 driving 14 to 43 registers over up to 25 x 20 um). ICGx2 to ICGx5 load their clock input alike
  # (2.35 fF), so a larger copy changes nothing up the tree; ICGx8DC loads it with 6.4 fF. Each driver whose
  # worst register pin is over ECO_CLOCK_SLEW takes the next size, until none is or the ladder ends.
  set ladders [list \
    [list ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL] \
    [list BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL]]
  set limit $::env(ECO_CLOCK_SLEW)
  set db [ord::get_db]
  proc leaf_slews {limit} {
    # worst clock pin slew of each driver whose register clock pins exceed the limit
    set worst [dict create]
    foreach pin [all_registers -clock_pins] {
      # get_property gives the slew in the library's unit (ps)
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $limit} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
          if {![dict exists $worst $driver] || [dict get $worst $driver] < $slew} {
            dict set worst $driver $slew
          }
        }
      }
    }
    return $worst
  }
  set over [leaf_slews $limit]
  puts "eco clock at $::env(LIBRARY_CORNERS), before: [dict size $over] clock leaf drivers with register pins over $limit ps"
  set stuck {}
  for {set round 1} {$round <= 4 && [dict size $over]} {incr round} {
    set sized 0
    dict for {name slew} $over {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set next ""
      foreach ladder $ladders {
        set index [lsearch -exact $ladder $master]
        if {$index >= 0 && $index + 1 < [llength $ladder]} {
          set next [lindex $ladder [expr {$index + 1}]]
        }
      }
      if {$next eq ""} {
        if {$name ni $stuck} { lappend stuck $name }
        continue
      }
      $inst swapMaster [$db findMaster $next]
      incr sized
    }
    set over [leaf_slews $limit]
    puts "eco clock round $round: $sized drivers sized up, [dict size $over] still over $limit ps"
    if {$sized == 0} break
  }
  dict for {name slew} $over {
    puts [format "eco clock: %s (%s) still %.1f ps" $name [[[$block findInst $name] getMaster] getName] $slew]
  }
} else {
  if {$::env(HOLD_DELAY_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
}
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

# the setup step starts the list of changed nets, the clock and hold steps add to it
set channel [open $nets_file [expr {$step eq "setup" ? "w" : "a"}]]
foreach name [dict keys $dirty] {
  puts $channel $name
}
close $channel
write_db $::env(ECO_OUTPUT)
