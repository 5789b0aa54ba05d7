# scan chains ordered by clock leaf, once the tree is built
# Stitched by placement alone, neighbouring flops of a chain often sat on different branches of the tree, and every
# shift path between two branches needed hold buffers (19,521 at the fast corner, mostly on scan inputs). Each
# chain keeps its flops, its ports and its length; only the order changes, so that the flops of one leaf net follow
# each other and a chain crosses between branches once per leaf.
# Sourced by cts.tcl with the tree in place.

set block [ord::get_db_block]

# the scan input pin of the flop that a net reaches, directly or through buffers (port and repair buffers)
proc reached_scan_input {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF[HL]x} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} { error "[llength $found] scan inputs behind one net" }
  return [lindex $found 0]
}

# true where a net is an input port's own net, or is driven from it through buffers alone
proc follows_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# the flops of chain index in order, the net that feeds the first, and the pin that carries the last flop's output
# towards scan_out (the port itself, or the input of the first buffer or of the output gate on the way)
proc chain_members {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head ""
  set members {}
  while {1} {
    set si [reached_scan_input $net]
    if {$si eq ""} break
    if {$head eq ""} { set head [$si getNet] }
    lappend members [$si getInst]
    if {[llength $members] > 100000} { error "chain $index does not end" }
    set net [[[$si getInst] findITerm QN] getNet]
  }
  # back from the port through buffers to the last flop
  set port [$block findBTerm "scan_out\[$index\]"]
  set tail $port
  set tail_net [$port getNet]
  while {1} {
    set driver ""
    foreach iterm [$tail_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan_out\[$index\] has no driver" }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set tail [$inst findITerm A]
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
      # the AND gate with test_mode that holds scan_out low in functional operation; repair may have swapped its
      # inputs
      set tail [$inst findITerm A]
      if {[follows_port [$tail getNet] test_mode]} { set tail [$inst findITerm B] }
    } else {
      break
    }
    set tail_net [$tail getNet]
  }
  if {[$driver getInst] ne [lindex $members end]} {
    error "chain $index: scan_out\[$index\] is not driven by the last flop of the chain traced from scan_in\[$index\]"
  }
  return [list $members $head $tail]
}

# location of the cell that drives a flop's clock pin: the leaf buffer or clock gate
proc leaf_driver {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$net getName] {*}[[$iterm getInst] getLocation]]
    }
  }
  error "clock net [$net getName] of [$flop getName] has no driver"
}

# a chain must not end on a synchronizer's first stage: a flop whose data comes from a port, directly or through
# buffers
proc ends_well {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 1 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# each chain's domain from the stitching stage's report, which the ordered report repeats
set domains {}
set stitched [open $::env(REPORTS_DIR)/scan_chains.txt]
foreach line [split [read $stitched] "\n"] {
  if {[regexp {^chain +(\d+) +(\w+) } $line -> index domain]} { dict set domains $index $domain }
}
close $stitched

set chains 0
set crossings_before 0
set crossings_after 0
set table [open $::env(REPORTS_DIR)/scan_chains_ordered.txt w]
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  lassign [chain_members $block $chains] members head tail
  set previous_leaf ""
  foreach flop $members {
    set leaf [lindex [leaf_driver $flop] 0]
    if {$leaf ne $previous_leaf} { incr crossings_before }
    set previous_leaf $leaf
  }

  # leaves in the chain's own pattern: the west half up, the east half down, each leaf's flops together
  set xs {}
  foreach flop $members { lappend xs [lindex [$flop getLocation] 0] }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set leaves {}
  foreach flop $members {
    lassign [leaf_driver $flop] leaf x y
    dict lappend leaves $leaf $flop
    set leaf_at($leaf) [list $x $y]
  }
  set up {}
  set down {}
  dict for {leaf flops} $leaves {
    lassign $leaf_at($leaf) x y
    if {$x < $middle} { lappend up [list $y $leaf] } else { lappend down [list $y $leaf] }
  }
  set order {}
  foreach {entries direction} [list [lsort -integer -index 0 $up] -increasing \
                                    [lsort -integer -decreasing -index 0 $down] -decreasing] {
    foreach entry $entries {
      set placed {}
      foreach flop [dict get $leaves [lindex $entry 1]] {
        lappend placed [list [lindex [$flop getLocation] 1] $flop]
      }
      foreach item [lsort -integer $direction -index 0 $placed] {
        lappend order [lindex $item 1]
      }
    }
  }
  if {[llength $order] != [llength $members]} { error "chain $chains: order lost flops" }

  # end on a flop that is no synchronizer's first stage
  if {![ends_well [lindex $order end]]} {
    for {set j [expr {[llength $order] - 2}]} {$j >= 0} {incr j -1} {
      if {[ends_well [lindex $order $j]]} break
    }
    if {$j < 0} { error "chain $chains: every flop is a synchronizer's first stage" }
    set flop [lindex $order $j]
    set order [lreplace $order $j $j]
    lappend order $flop
  }

  # stitch again
  set net $head
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $net
  if {[lindex [chain_members $block $chains] 0] ne $order} { error "chain $chains: restitched order does not trace back" }

  set previous_leaf ""
  foreach flop $order {
    set leaf [lindex [leaf_driver $flop] 0]
    if {$leaf ne $previous_leaf} { incr crossings_after }
    set previous_leaf $leaf
  }
  puts $table [format "chain %2d %-5s %5d flops, %s to %s" $chains [dict get $domains $chains] [llength $order] \
    [[lindex $order 0] getName] \
    [[lindex $order end] getName]]
  incr chains
}
close $table
if {$chains != $::env(SCAN_CHAINS)} { error "found $chains scan chains, expected $::env(SCAN_CHAINS)" }
source flow/netlist_cleanup.tcl
puts "unloaded ties and buffers removed: [remove_unloaded_drivers $block]"
puts "scan chains ordered by clock leaf: $chains chains, leaf changes along the chains $crossings_before -> $crossings_after"
