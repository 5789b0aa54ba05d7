# functional clock gates split by region
# Synthesis gives one gate per enable, and some gates clock 288 to 584 registers spread over half the die, so
# the tree below them took four levels and the tree above them five. Each gate is cloned until every copy
# clocks at most CLOCK_GATE_SINKS registers within CLOCK_GATE_SPAN um (half perimeter), and every copy sits at
# its registers' centre, where the tree above reaches it as a sink; the tree stage then lets each copy drive its
# registers itself.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_sinks $::env(CLOCK_GATE_SINKS)
set gate_span [expr {round($::env(CLOCK_GATE_SPAN) * $dbu)}]

proc sink_xy {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# macro outlines, inside which no copy can stay
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Halves along the longer side until each part is small enough, and further while a part's centre lies on a
# macro: in run 29 the copy of three registers on both sides of a reorder column was legalized beside the column,
# and its net, 31 um across the macro, had 77.75 ps of clock slew at TT against 60.
proc split_sinks {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_xy $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span &&
      ([llength $sinks] == 1 || ![inside_macro {*}[centre $sinks]])} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [sink_xy $sink] $axis] $sink]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc centre {sinks} {
  set sx 0
  set sy 0
  foreach sink $sinks {
    lassign [sink_xy $sink] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

# a copy of a gate on the same inputs, which takes over the given sinks
proc copy_gate {gate index sinks} {
  set block [ord::get_db_block]
  set name [$gate getName]_region$index
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  return $clone
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_reset.* [$inst getName]]} {
    lappend gates $inst
  }
}

set clones 0
set split 0
foreach gate $gates {
  set out_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set parts [split_sinks $sinks $gate_sinks $gate_span]
  lassign [centre [lindex $parts 0]] x y
  $gate setLocation $x $y
  if {[llength $parts] == 1} continue
  incr split
  set index 0
  foreach part [lrange $parts 1 end] {
    set clone [copy_gate $gate [incr index] $part]
    lassign [centre $part] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock gates split by region: $split of [llength $gates], clones added: $clones"

# slice gate split by region of the die
# One slice tree over the east edge and the north band had 180.8 ps of skew at SS (run 14). The slice gate is
# split, after the functional gates, into copies of at most CLOCK_SLICE_REGION_SINKS sinks within
# CLOCK_SLICE_REGION_SPAN um; every copy stays beside the root mux and gets a tree of its own, which is padded to
# the core registers of its region.
set slice_gate [$block findInst u_clock_reset.u_slice_gate.u_icg]
lassign [$slice_gate getLocation] gate_x gate_y
set sinks {}
foreach iterm [[[$slice_gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set parts [split_sinks $sinks $::env(CLOCK_SLICE_REGION_SINKS) [expr {round($::env(CLOCK_SLICE_REGION_SPAN) * $dbu)}]]
set index 0
foreach part [lrange $parts 1 end] {
  set clone [copy_gate $slice_gate [incr index] $part]
  $clone setLocation [expr {$gate_x + $index * round(0.864 * $dbu)}] $gate_y
  $clone setPlacementStatus PLACED
}
puts "slice gate split into [llength $parts] regions"

# every gate on the tree's own flavour and a size that drives its local tree
set master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $master
  }
}
global_connect

# a cloned gate's enable reaches every copy, so the enable nets are buffered before the tree is built
estimate_parasitics -placement
repair_design
