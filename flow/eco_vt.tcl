# Metal-neutral ECO on the routed database: threshold-voltage swaps only. Each cell flavour of the library (R, L,
# SL) has the same outline, pins and metal as its twins and differs only in the implant layers, so a swap to a
# twin needs no placement and no routing, and the routed wires stand as they are. The router's ECO that resizes
# and buffers (flow/eco.tcl) reroutes about as much as a first route and ran out of memory on run 21, so the
# last setup and data slew misses after routing are taken by swaps first.
# Each step runs in a session of its own at one corner (with several corners loaded, a divided clock at the fast
# corner takes the slow corner's delay up to its gate), on parasitics extracted from the routed wires:
#   ECO_STEP=setup         slow corner: every cell on a path with setup slack under ECO_VT_SETUP_MARGIN, and every
#                          driver of a data pin whose slew is over ECO_VT_SLEW, is swapped to its SL twin
#   ECO_STEP=hold_fast     fast corner: every swapped cell on a path with hold slack under ECO_VT_HOLD_MARGIN
#   ECO_STEP=hold_typical  typical corner: the same       is swapped back to its first flavour; then on each path
#                          still under that margin one cell goes one flavour slower (a path short before the ECO)
#   ECO_STEP=check         slow corner: the figures after the swaps; no change
# Clock tree cells, clock gates and hold buffers are never swapped: the tree's balance and the hold repair stand.
# The swaps are listed in eco_vt_swaps.txt (cell, first flavour, flavour now), which later steps read.
set step $::env(ECO_STEP)
read_db $::env(ECO_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/tsp_flow.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set swaps_file $::env(REPORTS_DIR)/eco_vt_swaps.txt

# parasitics of the routed wires, extracted from the route by flow/extract.tcl in a session of its own: extraction
# reorders the wires of the database that it reads and drops the router's patches, and this session writes its
# database. The swaps change no wire, so the one SPEF serves every step.
read_spef $::env(ECO_SPEF)

proc figures {label} {
  global step
  set figures {}
  foreach {name value} [list "setup WNS" [sta::worst_slack_cmd max] "TNS" [sta::total_negative_slack_cmd max] \
                          "hold WNS" [sta::worst_slack_cmd min] "TNS" [sta::total_negative_slack_cmd min]] {
    lappend figures "$name [format %.1f [sta::time_sta_ui $value]] ps"
  }
  lappend figures "slew misses [sta::max_slew_violation_count]" "capacitance misses [sta::max_capacitance_violation_count]"
  puts "eco_vt $step at $::env(LIBRARY_CORNERS), $label: [join $figures {, }]"
}

# the swaps so far: cell name -> first master
set first [dict create]
if {$step ne "setup"} {
  set channel [open $swaps_file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] == 3} {
      dict set first [lindex $line 0] [lindex $line 1]
    } elseif {$line ne ""} {
      error "unparsed line in $swaps_file: $line"
    }
  }
  close $channel
}

# a cell that may be swapped: a standard cell of the data path, not on a clock net, no clock gate, no hold buffer
proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} { return 0 }
  if {[regexp {^(ICG|HB)} $master]} { return 0 }
  if {[$inst isDoNotTouch]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}
# the flavour's rank, slowest first: R 0, L 1, SL 2
proc speed {master} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour
  return [lsearch {R L SL} $flavour]
}
proc twin {master flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" name
  return $name
}

# the cells on the data part of a path (the launching register and every cell up to the endpoint)
proc path_insts {path_end} {
  set insts {}
  set path [$path_end path]
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {$inst ni $insts} { lappend insts $inst }
  }
  return $insts
}

set group_count 100000
if {$step eq "setup"} {
  set margin [sta::time_ui_sta $::env(ECO_VT_SETUP_MARGIN)]
  figures "before"
  set swapped 0
  for {set round 1} {$round <= $::env(ECO_VT_ROUNDS)} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max [sta::time_sta_ui $margin] \
      -group_path_count $group_count -endpoint_path_count 1]
    set count 0
    foreach path_end $ends {
      foreach inst [path_insts $path_end] {
        if {![swappable $inst]} continue
        set master [[$inst getMaster] getName]
        if {[string match *_SL $master]} continue
        set new [$db findMaster [twin $master SL]]
        if {$new eq "NULL"} continue
        set name [$inst getName]
        if {![dict exists $first $name]} { dict set first $name $master }
        $inst swapMaster $new
        incr count
      }
    }
    incr swapped $count
    puts "eco_vt setup round $round: [llength $ends] endpoints under $::env(ECO_VT_SETUP_MARGIN) ps, $count cells swapped to SL"
    if {$count == 0} break
  }
  figures "after the setup swaps"
  # data slew: the driver of each signal net with a load pin over the limit
  set limit $::env(ECO_VT_SLEW)
  set worst [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} { dict set worst $name $slew }
  }
  set slew_swaps 0
  dict for {name slew} $worst {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      puts [format "eco_vt setup: %s slew %.1f ps, driven by a port" $name $slew]
      continue
    }
    set master [[$driver getMaster] getName]
    if {[$net getSigType] ne "SIGNAL" || ![swappable $driver] || [string match *_SL $master]} {
      puts [format "eco_vt setup: %s (%s) slew %.1f ps, driver %s %s not swapped" $name [$net getSigType] $slew \
        [$driver getName] $master]
      continue
    }
    set new [$db findMaster [twin $master SL]]
    if {$new eq "NULL"} continue
    set dname [$driver getName]
    if {![dict exists $first $dname]} { dict set first $dname $master }
    $driver swapMaster $new
    incr slew_swaps
    puts [format "eco_vt setup: %s slew %.1f ps, driver %s %s swapped to SL" $name $slew $dname $master]
  }
  puts "eco_vt setup: $swapped cells swapped for setup, $slew_swaps drivers for data slew over $limit ps"
  figures "after the slew swaps"
} elseif {$step in {hold_fast hold_typical}} {
  set margin $::env(ECO_VT_HOLD_MARGIN)
  figures "before"
  set reverted 0
  for {set round 1} {$round <= $::env(ECO_VT_ROUNDS)} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count $group_count -endpoint_path_count 1]
    set count 0
    foreach path_end $ends {
      foreach inst [path_insts $path_end] {
        set name [$inst getName]
        if {![dict exists $first $name]} continue
        set master [dict get $first $name]
        # only a swap to a faster flavour is taken back; a hold swap below stands
        if {[speed [[$inst getMaster] getName]] <= [speed $master]} continue
        $inst swapMaster [$db findMaster $master]
        incr count
      }
    }
    incr reverted $count
    puts "eco_vt $step round $round: [llength $ends] endpoints under $margin ps of hold, $count swapped cells on them swapped back"
    if {$count == 0} break
  }
  puts "eco_vt $step: $reverted cells swapped back"
  figures "after the swaps back"
  # Hold misses that no swap back mends (paths that were short before the ECO): one cell of the path, the one
  # nearest the endpoint other than the capturing register, goes one flavour slower (SL to L, L to R). On a path
  # from register to register that is the launching register. Each round takes one cell a path; the check step
  # reports setup at SS after these swaps.
  set slowed 0
  for {set round 1} {$round <= $::env(ECO_VT_ROUNDS)} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count $group_count -endpoint_path_count 1]
    set count 0
    foreach path_end $ends {
      set insts [path_insts $path_end]
      set endpoint [sta::sta_to_db_pin [[$path_end path] pin]]
      set capture [expr {$endpoint eq "NULL" ? "" : [$endpoint getInst]}]
      set done 0
      foreach inst [lreverse $insts] {
        if {$inst eq $capture || ![swappable $inst]} continue
        set master [[$inst getMaster] getName]
        set flavour [lindex {"" R L} [speed $master]]
        if {$flavour eq ""} continue
        set new [$db findMaster [twin $master $flavour]]
        if {$new eq "NULL"} continue
        set name [$inst getName]
        if {![dict exists $first $name]} { dict set first $name $master }
        $inst swapMaster $new
        puts [format "eco_vt %s: hold %.1f ps at %s, %s %s swapped to %s" $step \
          [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path_end path] pin]] $name $master $flavour]
        incr count
        set done 1
        break
      }
      if {!$done} {
        puts [format "eco_vt %s: hold %.1f ps at %s, no cell of the path left to slow" $step \
          [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path_end path] pin]]]
      }
    }
    incr slowed $count
    puts "eco_vt $step hold round $round: [llength $ends] endpoints under $margin ps of hold, $count cells swapped slower"
    if {$count == 0} break
  }
  puts "eco_vt $step: $slowed cells swapped to a slower flavour for hold"
  figures "after"
} elseif {$step eq "check"} {
  figures "after the swaps"
} else {
  error "unknown ECO_STEP $step"
}

# the list of swaps that stand, and the count of cells by flavour
set channel [open $swaps_file w]
set standing 0
dict for {name master} $first {
  set now [[[$block findInst $name] getMaster] getName]
  puts $channel [list $name $master $now]
  if {$now ne $master} { incr standing }
}
close $channel
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts "eco_vt $step: $standing swaps stand; logic cells by flavour: [join [lmap {k v} $flavours {string cat "$k $v"}] {, }]"
report_check_types -max_slew -max_capacitance -violators
write_db $::env(ECO_OUTPUT)
