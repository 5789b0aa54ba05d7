# Metal ECO on the routed database, before the Vt-swap ECO: the misses that no swap can take.
#   data slew at FF: each signal net with a load pin over ECO_METAL_SLEW at the fast corner (on the route's
#     extracted parasitics) gets a second driver, a buffer of the driver's own master placed at the centroid of the
#     half of its loads farthest from the driver, which then drives that half
#   hold at FF: each endpoint pin under ECO_METAL_HOLD_MARGIN gets a hold cell ahead of it (below)
#   router violations: each net named in the router's last report loses its wires, as do those of ECO_EXTRA_NETS
# The new buffers are legalized with every other cell LOCKED, so that only they move; the nets whose pins changed
# and the nets of the router's violations lose their wires, an incremental global route gives them guides, and
# the detailed router routes them among the wires that stand.
# Fast corner alone (LIBRARY_CORNERS=fast), on the parasitics of flow/extract.tcl (ECO_SPEF).
read_db $::env(ECO_INPUT)
# timing in one thread: the arrival search crashed with 12 (signal 11) before any edit, and once after insert_buffer
set route_threads [ord::thread_count]
set_thread_count 1
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/tsp_flow.sdc
read_spef $::env(ECO_SPEF)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach layers {M2-M3 M4-M5 M6-M7} {
  set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT_[string map {- _} $layers])
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![grt::have_routes]} {
  error "$::env(ECO_INPUT) holds no global routes"
}

# nets over the slew limit at FF, with their worst pin
set limit $::env(ECO_METAL_SLEW)
set over [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![dict exists $over $name] || [dict get $over $name] < $slew} { dict set over $name $slew }
}
puts "eco_metal: [dict size $over] signal nets with a pin over $limit ps at $::env(LIBRARY_CORNERS)"

# the routed nets that the router's last report names
set violation_nets {}
set guards {}
set channel [open $::env(ECO_DRC_REPORT)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set against_obstruction [string match *obstruction:* $sources]
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni $violation_nets} { lappend violation_nets $name }
    }
  }
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer] &&
      $against_obstruction} {
    lappend guards [list $layer $x0 $y0 $x1 $y1]
  }
}
close $channel

# Nets whose pins the router found without an access point in an earlier try (DRT-1231), unwired as well: the
# router then finds their access again (signoff's notes on ECOs after routing).
foreach name [split [string trim [expr {[info exists ::env(ECO_EXTRA_NETS)] ? $::env(ECO_EXTRA_NETS) : ""}]]] {
  if {$name ne "" && $name ni $violation_nets} { lappend violation_nets $name }
}
puts "eco_metal: [llength $violation_nets] nets in the router's violations: $violation_nets"

# Hold at FF that no Vt swap can mend (a short path whose cells are already the slowest flavour, or a port's
# input buffer): each endpoint pin with hold slack under ECO_METAL_HOLD_MARGIN on the route's parasitics gets a
# hold cell (ECO_METAL_HOLD_CELL) of its own ahead of it, placed at the pin. No margin set: none. The endpoints are
# found before any edit, since a timing update after insert_buffer crashed the session (signal 11 in the search).
set hold_margin [expr {[info exists ::env(ECO_METAL_HOLD_MARGIN)] ? [string trim $::env(ECO_METAL_HOLD_MARGIN)] : ""}]
set hold_ends {}
if {$hold_margin ne ""} {
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend hold_ends [list [[$path_end path] pin] [sta::time_sta_ui [$path_end slack]]]
  }
  puts "eco_metal: [llength $hold_ends] endpoints under $hold_margin ps of hold at $::env(LIBRARY_CORNERS)"
}

remove_fillers
set changed_nets {}
set new_insts {}
set index 0
dict for {name slew} $over {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    puts [format "eco_metal: %s slew %.1f ps, %d loads, not split (a port drives it or one load)" $name $slew [llength $loads]]
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set ranked [lsort -real -decreasing -index 0 [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y
  }]]
  set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
  set sx 0; set sy 0
  foreach entry $far { set sx [expr {$sx + [lindex $entry 2]}]; set sy [expr {$sy + [lindex $entry 3]}] }
  set cx [expr {$sx / [llength $far] / double($dbu)}]
  set cy [expr {$sy / [llength $far] / double($dbu)}]
  set master [[[$driver getInst] getMaster] getName]
  set pins [lmap entry $far { get_pins [[[lindex $entry 1] getInst] getName]/[[[lindex $entry 1] getMTerm] getName] }]
  set buffer_name eco_slew_buf_[incr index]
  # insert_buffer appends a number to the names that it is given
  set made [insert_buffer -buffer_cell $master -net $name -load_pins $pins -location [list $cx $cy] \
    -buffer_name $buffer_name -net_name eco_slew_net_$index]
  set cells [get_cells -quiet ${buffer_name}*]
  if {[llength $cells] != 1} { error "insert_buffer on $name gave '$made' and [llength $cells] cells named $buffer_name*" }
  set inst [sta::sta_to_db_inst [lindex $cells 0]]
  lappend new_insts $inst
  foreach iterm [$inst getITerms] {
    set n [$iterm getNet]
    if {$n ne "NULL" && [$n getSigType] eq "SIGNAL" && [$n getName] ni $changed_nets} { lappend changed_nets [$n getName] }
  }
  puts [format "eco_metal: %s slew %.1f ps, %d loads from %s %s; %d far loads to %s at (%.1f %.1f)" $name $slew \
    [llength $loads] [[$driver getInst] getName] $master [llength $far] $buffer_name $cx $cy]
}

set hold_index 0
if {[llength $hold_ends] > 0} {
  set hold_cell $::env(ECO_METAL_HOLD_CELL)
  unset_dont_use [get_lib_cells $hold_cell]
}
foreach hold_end $hold_ends {
  lassign $hold_end pin slack
  set pin_name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    puts [format "eco_metal: hold %.1f ps at port %s, not buffered" $slack $pin_name]
    continue
  }
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set buffer_name eco_hold_buf_[incr hold_index]
  set made [insert_buffer -buffer_cell $hold_cell -net [$net getName] -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $buffer_name -net_name eco_hold_net_$hold_index]
  set cells [get_cells -quiet ${buffer_name}*]
  if {[llength $cells] != 1} { error "insert_buffer at $pin_name gave '$made' and [llength $cells] cells named $buffer_name*" }
  set inst [sta::sta_to_db_inst [lindex $cells 0]]
  lappend new_insts $inst
  foreach cell_iterm [$inst getITerms] {
    set n [$cell_iterm getNet]
    if {$n ne "NULL" && [$n getSigType] eq "SIGNAL" && [$n getName] ni $changed_nets} { lappend changed_nets [$n getName] }
  }
  puts [format "eco_metal: hold %.1f ps at %s: %s %s ahead of it on %s" $slack $pin_name $buffer_name $hold_cell \
    [$net getName]]
}

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach name [concat $changed_nets $violation_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_metal_congestion.rpt
puts "eco_metal: [llength $new_insts] buffers, [llength [concat $changed_nets $violation_nets]] nets without wires: [concat $changed_nets $violation_nets]"

# ECO_METAL_UNWIRE_ALL=1: every signal and clock net loses its wires and the router starts again from the guides.
# On run 30's route the router's first passes over the kept wires stopped three times on DRT-1231, each time on an
# untouched pin (SE, SE, then a D pin in the second pass).
if {[info exists ::env(ECO_METAL_UNWIRE_ALL)] && $::env(ECO_METAL_UNWIRE_ALL) eq "1"} {
  set unwired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "eco_metal: every net's wires destroyed ($unwired nets), routed again from the guides"
}

# A violation against an obstruction (the keep-out's edge) comes back where the router put it before, so a guard
# obstruction 0.1 um wide and 1 um taller than the violation, against the obstruction's west edge on the violation's
# layer, keeps the new wires off that edge while the router runs, and goes after it.
# Guards named by hand (ECO_GUARD_BOXES, entries 'LAYER x0 y0 x1 y1' in um, separated by ';') do the same for a
# shape that the router's own check does not see, such as a via that sign-off's deck finds too near a cell's metal.
set tech [[ord::get_db] getTech]
set guard_obstructions {}
foreach entry [split [expr {[info exists ::env(ECO_GUARD_BOXES)] ? $::env(ECO_GUARD_BOXES) : ""}] ";"] {
  set entry [string trim $entry]
  if {$entry eq ""} continue
  if {[llength $entry] != 5} { error "ECO_GUARD_BOXES entry '$entry' is not 'LAYER x0 y0 x1 y1'" }
  lassign $entry layer x0 y0 x1 y1
  set layer_object [$tech findLayer $layer]
  if {$layer_object eq "NULL"} { error "ECO_GUARD_BOXES: no layer $layer" }
  lappend guard_obstructions [odb::dbObstruction_create $block $layer_object \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  puts "eco_metal: guard on $layer from x $x0 to $x1, y $y0 to $y1 (ECO_GUARD_BOXES)"
}
foreach guard $guards {
  lassign $guard layer x0 y0 x1 y1
  set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round(($x1 - 0.1) * $dbu)}] [expr {round(($y0 - 0.5) * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($y1 + 0.5) * $dbu)}]]
  lappend guard_obstructions $obstruction
  puts "eco_metal: guard on $layer from x [expr {$x1 - 0.1}] to $x1, y [expr {$y0 - 0.5}] to [expr {$y1 + 0.5}]"
}

set_thread_count $route_threads
detailed_route -output_drc $::env(REPORTS_DIR)/eco_metal_drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
foreach obstruction $guard_obstructions {
  odb::dbObstruction_destroy $obstruction
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(ECO_OUTPUT)
set mark [open $::env(ECO_OUTPUT).written w]
puts $mark "$::env(ECO_OUTPUT) written"
close $mark

# the session hung in its exit after the router's threads (run 30's metal ECO, 12 minutes with signal 11 printed), as
# the route's did in run 28, so it ends itself once the database is marked written
exec kill -9 [pid]
