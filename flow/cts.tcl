read_db $::env(FLOW_DIR)/placed.odb
source flow/corners.tcl
read_sdc flow/tsp_flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# the tree's wires are estimated on the clock layers, not at the platform's average of 51 ohm/um
set_wire_rc -clock -layer $::env(MIN_CLOCK_LAYER)

source flow/clock_gates.tcl
read_sdc flow/tsp_flow.sdc

# root mux and divider gates, with the slice gate's copies, as placed beside the clock pins
set root_cells {}
set root_places {}
foreach inst [$block getInsts] {
  if {[string match u_clock_reset.u_root_mux.u_mux [$inst getName]] || [string match u_clock_reset.u_*_gate.u_icg* [$inst getName]]} {
    lappend root_cells [$inst getName]
    lappend root_places [$inst getLocation]
  }
}

# SRAM clock pins off the tree
# the tree builder puts macros on a tree of their own, clocked well ahead of the registers, so their pins
# are taken off here and joined to the register tree once it is built
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# tree
# the tree builder moves the root mux and the divider gates to the middle of their sinks (the mux 126 um from
# core_clk, where the port's weak driver took 98 ps into 22.6 fF), so they go back beside the pin afterwards,
# to where global placement held them
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
foreach name $root_cells place $root_places {
  [$block findInst $name] setLocation {*}$place
}
# the root mux in the SLVT flavour, as every other cell of the tree: the RTL names the RVT cell, and the port's
# driver and the mux took 44 ps at SS on run 26's first tree
[$block findInst u_clock_reset.u_root_mux.u_mux] swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]

# the tree builder's own latency balancing put chains of up to 35 buffers (700 ps at the slow corner) ahead of
# the divider gates, which it reads as shallow sinks, so its chains are removed and the tree is balanced below
set chains {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend chains [$inst getName]
  }
}
puts "delay buffers from the tree builder removed: [llength $chains]"
if {[llength $chains]} {
  remove_buffers {*}$chains
}

# each functional gate drives its registers itself
# The tree builder put two levels of BUFx16f below every gate copy, even for ten registers. A copy clocks at most
# CLOCK_GATE_SINKS registers within CLOCK_GATE_SPAN, so those levels go, and the gate is sized for its load.
set local_buffers {}
set gate_loads {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_reset.* [$inst getName]]} continue
  set pending [list [[$inst findITerm GCLK] getNet]]
  set buffers {}
  set sinks 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend buffers [$load getName]
        lappend pending [[$load findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
  }
  lappend local_buffers {*}$buffers
  lappend gate_loads [list $inst $sinks]
}
puts "buffers below the functional gates removed: [llength $local_buffers]"
if {[llength $local_buffers]} {
  remove_buffers {*}$local_buffers
}
set db [ord::get_db]
foreach pair $gate_loads {
  lassign $pair inst sinks
  # Clock pin slew at TT wants at most 60 ps. With ICGx2 up to 16 registers, ICGx3 up to 32 and ICGx5 above,
  # run 21's route read up to 74.7 ps on 1,905 pins, and the ECO's clock step had to size 67 of 306 ICGx2 with 9
  # to 16 registers, 239 of 456 ICGx3 and 71 of 276 ICGx5 (over 32) one step up. ICGx2 to ICGx5 load their
  # clock input alike (2.35 fF) and ICGx8DC with 6.4 fF. An ICGx5 with 25 to 32 registers took 40 ps at SS and
  # gave the latest core_clk registers of run 26's first tree (367.0 ps on this stage's estimate, against a gated
  # mean of 337.7), where an ICGx8DC with 36 took 30 ps. With copies of at most CLOCK_GATE_SINKS registers, ICGx3
  # takes up to 12, ICGx5 up to 16 and ICGx8DC the rest, so that each copy's load and leaf wire stay within the
  # clock pin slew limit at TT.
  set size [expr {$sinks <= 8 ? "ICGx2" : ($sinks <= 12 ? "ICGx3" : ($sinks <= 16 ? "ICGx5" : "ICGx8DC"))}]
  $inst swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
}

# divider gates on the root net, so that the slice and cfg trees start where the core tree starts
set root_net [[$block findITerm u_clock_reset.u_root_mux.u_mux/Y] getNet]
set slice_gates {}
foreach inst [$block getInsts] {
  if {[string match u_clock_reset.u_slice_gate.u_icg* [$inst getName]]} {
    lappend slice_gates [$inst getName]
  }
}
foreach gate [concat u_clock_reset.u_cfg_gate.u_icg $slice_gates] {
  set clock_pin [[$block findInst $gate] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $root_net
}

# a strong buffer beside the root mux and beside the slice gate
# the mux (AO22x2) and the gate (ICGx1) drove the long wires to the tree builder's first buffers themselves
# (283 ps of slew at the slow corner out of the mux); each now drives one BUFx16f next to it, which takes
# every load of its net
set dbu [$block getDbUnitsPerMicron]
proc strong_driver {pin_name buffer_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  }
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  # insert_buffer appends a number to the name that it is given
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets [$net getName]] \
    -load_pins $loads -buffer_name $buffer_name \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.54}]]]]
  puts [format "%s drives %d loads of %s" [$inst getName] [llength $loads] [$net getName]]
  return [$inst findITerm Y]
}
estimate_parasitics -placement
# Repeaters on the long slice_clk trunk nets. Each region's slice gate sits beside the root at the south edge, and
# its buffer drove one wire of up to 282 um to the head of its region's tree: in run 23 the far end of region 8's
# read 340.4 ps of slew at SS (and region 10's 312.4), against 320. A net whose farthest load lies more than
# TRUNK_REPEATER_SPAN from its driver gets a chain of buffers of the root's kind, spaced evenly on the line to its
# loads' centre and moved off the macros; the region's padding below then brings its latency back to its target.
proc off_macros {x y} {
  set block [ord::get_db_block]
  set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  return [list $x $y]
}
proc repeat_trunk {driver} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$::env(TRUNK_REPEATER_SPAN) * $dbu}]
  set loads {}
  set far 0
  set sum_x 0.0
  set sum_y 0.0
  lassign [$driver getAvgXY] found x0 y0
  foreach load [[$driver getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    lappend loads $load
    lassign [$load getAvgXY] found x y
    set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {int($far / $span)}]
  if {$count == 0} { return 0 }
  set cx [expr {$sum_x / [llength $loads]}]
  set cy [expr {$sum_y / [llength $loads]}]
  set net [$driver getNet]
  for {set k 1} {$k <= $count} {incr k} {
    set fraction [expr {double($k) / ($count + 1)}]
    lassign [off_macros [expr {round($x0 + ($cx - $x0) * $fraction)}] [expr {round($y0 + ($cy - $y0) * $fraction)}]] x y
    set pins {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets [$net getName]] \
      -load_pins $pins -buffer_name clkbuf_trunk_repeater -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]]
    set net [[$inst findITerm Y] getNet]
  }
  puts [format "%s: %d repeaters on %.1f um to its farthest load" [[$driver getInst] getName] $count [expr {$far / double($dbu)}]]
  return $count
}
set mux_out [strong_driver u_clock_reset.u_root_mux.u_mux/Y clkbuf_root_mux]
# one repeater halfway up the core trunk
# The root buffer beside the south-edge pins drove both the divider gates beside it and the wire to the heads of
# the core trees in the die's middle, 133 um away: 75 ps at SS on this stage's estimate (run 26's first tree), the
# largest stage of the core tree. A wire's delay grows with the square of its length, so the loads farther than
# half of TRUNK_REPEATER_SPAN get a buffer of the root's kind of their own, halfway to their centre. On the same
# estimate the stage then took 75.9 ps with the repeater, against 75.3 without: the two buffer delays eat what the
# shorter wires save, and on routed parasitics it has not been read yet.
proc repeat_far {driver} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$driver getAvgXY] found x0 y0
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load [[$driver getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [$load getAvgXY] found x y
    if {abs($x - $x0) + abs($y - $y0) <= $::env(TRUNK_REPEATER_SPAN) * $dbu / 2} continue
    lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {![llength $pins]} { error "no core trunk load lies far from [[$driver getInst] getName]" }
  lassign [off_macros [expr {round(($x0 + $sum_x / [llength $pins]) / 2)}] [expr {round(($y0 + $sum_y / [llength $pins]) / 2)}]] x y
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets [[$driver getNet] getName]] \
    -load_pins $pins -buffer_name clkbuf_root_repeater -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]]
  puts [format "core trunk repeater %s at (%.1f %.1f) drives %d loads" [$inst getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [llength $pins]]
  return [$inst findITerm Y]
}
set core_root [repeat_far $mux_out]
set repeaters 0
foreach gate $slice_gates {
  incr repeaters [repeat_trunk [strong_driver $gate/GCLK clkbuf_root_slice]]
}
puts "slice_clk trunk repeaters: $repeaters"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# each register is sorted by its domain's gate and by whether a functional clock gate sits above it; the gated
# and free groups are then brought to the latest group's mean by delay chains at the head of each group's tree
proc clock_origin {iterm} {
  set net [$iterm getNet]
  set gated 0
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list port $gated]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {$name in {u_clock_reset.u_root_mux.u_mux u_clock_reset.u_cfg_gate.u_icg} || \
        [string match u_clock_reset.u_slice_gate.u_icg* $name]} {
      return [list $name $gated]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
    }
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
}

set groups {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lassign [clock_origin $iterm] origin gated
  dict lappend groups $origin,$gated $pin
}

proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# the head of a group's tree: the first buffers below the root whose fan-out cone holds a clock gate (gated) or none
proc cone_has_gate {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[string match ICG* [$master getName]]} { return 1 }
      if {[string match BUF* [$master getName]] && [cone_has_gate [$load getInst]]} { return 1 }
    }
  }
  return 0
}

proc group_heads {root_pin gated} {
  set heads {}
  foreach load [[$root_pin getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set master [[$load getInst] getMaster]
    if {![string match BUF* [$master getName]]} continue
    if {[cone_has_gate [$load getInst]] == $gated} {
      lappend heads $load
    }
  }
  return $heads
}

set ::balance_index 0
# With at_most set, a level of padding that takes the group's mean over the target is taken out again. The core_clk
# registers that no functional gate follows were padded 23 ps past the gated registers' mean (351 against 338 ps on
# this stage's estimate at SS, run 26's first tree), and they and the SRAMs, which hang on their tree, were then the
# latest core_clk sinks, which sets the insertion delay.
proc pad {heads pins target label {at_most 0}} {
  set before [mean_latency $pins]
  set added 0
  while {[llength $heads] && $added < 60} {
    set mean [mean_latency $pins]
    if {$mean >= $target - 8.0} break
    set level {}
    foreach head $heads {
      set net [$head getNet]
      lappend level [get_name [insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [get_nets [$net getName]] \
        -load_pins [get_pins [[$head getInst] getName]/[[$head getMTerm] getName]] \
        -buffer_name clock_balance_${label}_[incr ::balance_index]]]
    }
    estimate_parasitics -placement
    set after [mean_latency $pins]
    if {$at_most && $after > $target} {
      # remove_buffers with no name strips every buffer, the clock tree's too
      if {[llength $level] != [llength $heads] || [llength [get_cells -quiet $level]] != [llength $level]} {
        error "balance $label: the level's buffers are not found by name: $level"
      }
      remove_buffers {*}$level
      estimate_parasitics -placement
      puts [format "balance %-12s a level to %.1f ps taken out again" $label $after]
      break
    }
    incr added
  }
  puts [format "balance %-12s %2d buffers, mean latency %6.1f -> %6.1f ps (target %6.1f)" $label $added $before \
    [mean_latency $pins] $target]
}

set core_gated [dict get $groups u_clock_reset.u_root_mux.u_mux,1]
set core_free [dict get $groups u_clock_reset.u_root_mux.u_mux,0]
set cfg_all [dict get $groups u_clock_reset.u_cfg_gate.u_icg,0]
set target [mean_latency $core_gated]
pad [concat [group_heads $mux_out 0] [group_heads $core_root 0]] $core_free $target core_free 1

# each slice region to the core registers around it, which are the other ends of its crossings
proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}
set core_pins [concat $core_gated $core_free]
set margin [expr {round(10.0 * $dbu)}]
foreach gate $slice_gates {
  set pins {}
  foreach gated {0 1} {
    if {[dict exists $groups $gate,$gated]} {
      lappend pins {*}[dict get $groups $gate,$gated]
    }
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  set near {}
  foreach pin $core_pins {
    lassign [pin_xy $pin] x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend near $pin
    }
  }
  set region_target [expr {[llength $near] ? [mean_latency $near] : $target}]
  puts [format "slice region %s: %d registers, %d core registers around them" $gate [llength $pins] [llength $near]]
  pad [list [[$block findInst $gate] findITerm CLK]] $pins $region_target [string map {u_clock_reset.u_slice_gate.u_icg slice} $gate]
}
pad [list [[$block findInst u_clock_reset.u_cfg_gate.u_icg] findITerm CLK]] $cfg_all $target cfg

# SRAM clock pins onto the register tree
# each goes on the nearest tree net that clocks core_clk registers directly, so the macro sees their latency
proc register_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

set root_net [[$block findITerm u_clock_reset.u_root_mux.u_mux/Y] getNet]
set leaves [register_leaf_nets $root_net]
puts "register leaf nets under [$root_net getName]: [llength $leaves]"
# of the eight nearest leaves, the one whose registers' mean arrival at the slow corner is nearest the balance
# target: the nearest alone put the tracker SRAM's write clock 100 ps after the core mean, and its address
# inputs then missed hold by 73 ps after repair
proc leaf_latency {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return [mean_latency $pins]
}
estimate_parasitics -placement
set chosen {}
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates {}
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found x y
      lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
  }
  set best ""
  set best_error 1e12
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
    lassign $candidate distance net
    set latency [leaf_latency $net]
    if {abs($latency - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($latency - $target)}]
      set best_distance $distance
      set best_latency $latency
    }
  }

  lappend chosen [list $iterm $best $best_distance $best_latency]
}

# a macro clock pin is 25 fF, as much as 49 register clock pins, so each macro gets a buffer of its own
# (CTS_MACRO_BUFFER), at its pin, on the net above the chosen leaf
set index 0
foreach choice $chosen {
  lassign $choice iterm leaf distance latency
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} { set leaf_buffer [$driver getInst] }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_MACRO_BUFFER)] clkbuf_macro_[incr index]]
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on its own buffer below %s, %.1f um from the leaf, whose registers are at %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$parent getName] [expr {$distance / double($dbu)}] $latency]
}
global_connect
estimate_parasitics -placement

# one level higher where that lands nearer the target
# A macro's buffer, its wire and its 25 fF pin came after its parent net's edge about 45 ps at SS (run 26's first
# tree: SRAM clock pins 361 to 388 ps against a gated register mean of 338), one tree level more than the leaf's
# registers see. Each macro whose pin ends later than the target moves its buffer's input to the net above its
# parent when the arrival there, less the parent's, predicts a pin nearer the target.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc arrival_of {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
set moves {}
foreach iterm $macro_clock_pins {
  set pin_arrival [arrival_of $iterm]
  if {$pin_arrival <= $target} continue
  set buffer_input [[[driver_of [$iterm getNet]] getInst] findITerm A]
  set parent_driver [driver_of [$buffer_input getNet]]
  if {$parent_driver eq "" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} continue
  set above [[$parent_driver getInst] findITerm A]
  set grand_driver [driver_of [$above getNet]]
  if {$grand_driver eq ""} continue
  set predicted [expr {$pin_arrival - ([arrival_of $parent_driver] - [arrival_of $grand_driver])}]
  if {abs($predicted - $target) < $pin_arrival - $target} {
    lappend moves [list $buffer_input [$above getNet] $pin_arrival $predicted]
  }
}
foreach move $moves {
  lassign $move buffer_input net pin_arrival predicted
  $buffer_input disconnect
  $buffer_input connect $net
}
estimate_parasitics -placement
foreach move $moves {
  lassign $move buffer_input net pin_arrival predicted
  puts [format "%s one level up, on %s: %.1f ps predicted %.1f" [[$buffer_input getInst] getName] [$net getName] \
    $pin_arrival $predicted]
}
foreach iterm $macro_clock_pins {
  puts [format "%s/%s at %.1f ps (target %.1f)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [arrival_of $iterm] $target]
}

source flow/clock_trace.tcl

# trunk nets on the upper layers, at double spacing
# a trunk net drives only tree buffers; leaf nets stay on the signal layers, which reach the register pins
# without a stack of vias at every sink. The wires keep the layers' own width: M4 to M7 allow only the widths
# of their width tables (0.024, 0.12, ... um on M4 and M5; 0.032, 0.16, ... on M6 and M7), and at double width
# the first detailed-route pass of run 09's database left 29,748 rect-only and 9,503 spacing violations on M5
create_ndr -name clock_trunk -spacing {*2}
set trunks 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set trunk 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match clk* [[$load getInst] getName]]} { set trunk 0 }
    }
    if {$trunk && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "trunk nets with the double rule: $trunks"

# scan chains ordered by clock leaf
source flow/scan_order.tcl

# constraints again with the tree in place
# port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
source flow/tsp_flow.sdc
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $::env(FLOW_DIR)/cts.odb
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/cts_skew.txt
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/cts_latency.txt
