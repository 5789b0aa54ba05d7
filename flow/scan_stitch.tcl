read_db $::env(FLOW_DIR)/global_place.odb
set block [ord::get_db_block]

# clock domain of a clock net, traced back through clock gates and buffers to the divider gates or the root
proc domain {net} {
  global domain_of
  if {[info exists domain_of($net)]} {
    return $domain_of($net)
  }
  set result core
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *u_slice_gate.u_icg [$inst getName]]} {
      set result slice
    } elseif {[string match *u_cfg_gate.u_icg [$inst getName]]} {
      set result cfg
    } elseif {[string match ICG* $master]} {
      set result [domain [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set result [domain [$input getNet]]
        }
      }
    }
  }
  set domain_of($net) $result
  return $result
}

set flops {cfg {} slice {} core {}}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  dict lappend flops [domain [[$inst findITerm CLK] getNet]] $inst
}

# chain count per domain
# cfg has one short chain; slice and core share the rest so that the longest chain is shortest
set slice_count [llength [dict get $flops slice]]
set core_count [llength [dict get $flops core]]
set shared [expr {$::env(SCAN_CHAINS) - 1}]
set best_length [expr {$slice_count + $core_count}]
for {set count 1} {$count < $shared} {incr count} {
  set length [expr {max(($slice_count + $count - 1) / $count, ($core_count + $shared - $count - 1) / ($shared - $count))}]
  if {$length < $best_length} {
    set best_length $length
    set slice_chains $count
  }
}
set chain_counts [dict create cfg 1 slice $slice_chains core [expr {$shared - $slice_chains}]]

# chains by placement
# each chain takes a vertical strip of its domain, up its west half and down its east half, so that it
# starts and ends at the south edge where the scan pins are
set chains {}
foreach name {cfg slice core} {
  set placed {}
  foreach inst [dict get $flops $name] {
    lappend placed [list {*}[$inst getLocation] $inst]
  }
  set members [lsort -integer -index 0 $placed]
  set count [dict get $chain_counts $name]
  set total [llength $members]
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $members [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $up $down] {
      lappend order [lindex $entry 2]
    }
    lappend chains [list $name $order]
  }
}

# stitching
# SDFH has only QN, so every flop inverts the shifted data
set table [open $::env(REPORTS_DIR)/scan_chains.txt w]
set test_mode [[$block findBTerm test_mode] getNet]
set output_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set index 0
foreach chain $chains {
  lassign $chain name members
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_${index}_[$flop getId]]
    }
    set previous [$output getNet]
  }
  # scan_out is low in functional operation (interface specification, Scan): the chain's end reaches the port
  # through an AND gate with test_mode
  set gate [odb::dbInst_create $block $output_gate scan_out_gate_$index]
  $gate setLocation {*}[[lindex $members end] getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm Y] connect $gated
  set port [$block findBTerm "scan_out\[$index\]"]
  $port connect $gated
  puts $table [format "chain %2d %-5s %5d flops, %s to %s" $index $name [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
close $table
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]

# the ties and buffers that held scan_out low are left without a load
source flow/netlist_cleanup.tcl
puts "unloaded ties and buffers removed: [remove_unloaded_drivers $block]"

# scan enable tree
# scan_en reaches every scan flop and clock gate. Repair takes hours on a net of that size and buffers it as
# a chain, so the tree is built here by placement: a buffer for each small tile of loads, then one for each
# larger tile of those buffers, twice.
proc buffer_by_tile {net tile master prefix} {
  set block [ord::get_db_block]
  set size [expr {round($tile * [$block getDbUnitsPerMicron])}]
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [expr {$x / $size}],[expr {$y / $size}] $iterm
  }
  set index 0
  dict for {tile_key loads} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_buffer_$index]
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${prefix}_$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    incr index
  }
  return $index
}
set scan_enable [[$block findBTerm scan_en] getNet]
set leaves [buffer_by_tile $scan_enable 5.0 BUFx4_ASAP7_75t_R scan_enable_leaf]
set branches [buffer_by_tile $scan_enable 30.0 BUFx12f_ASAP7_75t_R scan_enable_branch]
set trunks [buffer_by_tile $scan_enable 90.0 BUFx16f_ASAP7_75t_R scan_enable_trunk]
puts "scan enable tree: $leaves leaf, $branches branch and $trunks trunk buffers"

# legal placement, so that the keep-out and the rows can be checked before repair
detailed_placement
check_placement
global_connect

write_db $::env(FLOW_DIR)/stitched.odb
