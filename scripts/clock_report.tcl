set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set reports $::env(CLOCK_REPORTS)
file mkdir $reports
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

proc ps {value} {
  format %.1f $value
}

if {![file exists $database]} {
  puts "FAIL  no database $database"
  exit 1
}

# one corner's views only
# with several corners in one session a generated clock takes the slow corner's latency up to its gate
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  puts "FAIL  unknown corner $corner"
  exit 1
}
set process [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(VT_FLAVOURS) {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

read_db $database
read_sdc constraints/tsp_func.sdc
set_propagated_clock [all_clocks]

# the derates and the uncertainty of the sign-off constraints are removed, because they are margins on top
# of the tree and not part of it
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# the enable checks of the clock gates are taken out, because a gate sits up the tree from its registers and
# its enable timing is not a skew between sinks
set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
set_disable_timing -from CLK -to SE [get_lib_cells */ICG*]

# parasitics
set block [ord::get_db_block]
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
}
# CLOCK_PARASITICS=placement asks for placement estimates whatever the database holds: a database edited
# after routing (the fault case) has nets that neither the SPEF nor the global route knows
set placement_only [expr {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "placement"}]
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) ni {"" placement}} {
  puts "FAIL  unknown CLOCK_PARASITICS $::env(CLOCK_PARASITICS)"
  exit 1
}
if {$placement_only} {
  set spef ""
}
set guides 0
foreach net [$block getNets] {
  if {$placement_only} break
  if {[llength [$net getGuides]]} {
    set guides 1
    break
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(MIN_CLOCK_LAYER)
if {$spef ne ""} {
  if {![file exists $spef]} {
    puts "FAIL  no SPEF $spef"
    exit 1
  }
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$guides} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "parasitics $parasitics"

# register and macro clock pins
# odb keeps the netlist's escaped names, which also serve as exact patterns for get_pins
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  } elseif {[regexp {^(S?DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
    lappend sinks [$inst getName]/CLK
  }
}

# latency of each sink, from the core_clk port's rising edge
array set latency {}
array set domain {}
array set clock_pins {}
set unclocked {}
foreach sink $sinks {
  set pin [get_pins $sink]
  set name [get_full_name $pin]
  lappend clock_pins([file dirname $name]) $name
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked $name
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    lappend unclocked $name
    continue
  }
  set latency($name) $arrival
  set domain($name) [get_name [lindex $clocks 0]]
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register or macro clock pins without exactly one clock, first [lindex $unclocked 0]"
}

# capture minus launch latency on the worst path to each register endpoint
# report_clock_skew is not used, because it also counts the clock gates' enable checks
proc path_skews {launch capture check} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay $check -from [get_clocks $launch] -to [get_clocks $capture] \
    -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$path_end is_check]} continue
    set start [get_full_name [[[$path_end path] start_path] pin]]
    if {[file dirname $start] eq "."} continue

    # a macro with two clock pins is taken at the later one
    set launch_pin ""
    set instance [file dirname $start]
    if {[info exists ::clock_pins($instance)]} {
      foreach pin $::clock_pins($instance) {
        if {[info exists ::latency($pin)] && ($launch_pin eq "" || $::latency($pin) > $::latency($launch_pin))} {
          set launch_pin $pin
        }
      }
    }
    set capture_pin [get_full_name [[$path_end target_clk_path] pin]]
    if {![info exists ::latency($launch_pin)] || ![info exists ::latency($capture_pin)]} {
      fail "path from $start to $capture_pin has no latency at its registers"
      continue
    }
    lappend rows [list $::latency($launch_pin) $::latency($capture_pin) \
      [expr {$::latency($capture_pin) - $::latency($launch_pin)}] $capture_pin $launch_pin]
  }
  return $rows
}

proc worst_row {rows} {
  set worst ""
  foreach row $rows {
    if {$worst eq "" || abs([lindex $row 2]) > abs([lindex $worst 2])} {
      set worst $row
    }
  }
  return $worst
}

# insertion delay and skew per domain
set tree_report $reports/${corner}_tree.txt
set file [open $tree_report w]
puts $file "$database, $corner corner, parasitics $parasitics"
puts $file "latencies from the core_clk port at the corner's delays, without derate or uncertainty"
puts $file "skew is capture minus launch latency, on the worst setup and the worst hold path to each register endpoint"
puts $file ""
puts $file [format "%-10s %6s %8s %8s %8s %8s %8s %8s  %-6s %s" domain sinks min mean max target skew target result \
  "worst skew from launch to capture"]
foreach {clock limit} {core_clk 350 slice_clk 420 cfg_clk 420} {
  set values {}
  foreach name [array names domain] {
    if {$domain($name) eq $clock} {
      lappend values $latency($name)
    }
  }
  if {![llength $values]} {
    fail "no sinks in $clock"
    puts $file [format "%-10s %6d %8s" $clock 0 "no sinks"]
    continue
  }
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  set worst [lindex $values end]

  set rows [concat [path_skews $clock $clock max] [path_skews $clock $clock min]]
  set worst_skew ""
  set worst_pair ""
  if {![llength $rows]} {
    fail "no register paths in $clock"
  } else {
    lassign [worst_row $rows] - - worst_skew capture_pin launch_pin
    set worst_pair "$launch_pin to $capture_pin"
  }
  set result PASS
  if {$worst > $limit} {
    set result FAIL
    fail "$clock insertion delay [ps $worst] ps at $corner, above $limit ps"
  }
  if {$worst_skew eq ""} {
    set result FAIL
    set worst_skew 0.0
  } elseif {abs($worst_skew) > 80} {
    set result FAIL
    fail "$clock skew [ps $worst_skew] ps at $corner, above 80 ps"
  }
  puts $file [format "%-10s %6d %8.1f %8.1f %8.1f %8d %8.1f %8d  %-6s %s" $clock [llength $values] [lindex $values 0] \
    $mean $worst $limit $worst_skew 80 $result $worst_pair]
}
close $file

# crossings between core_clk and slice_clk, worst setup and hold path per endpoint
set crossing_report $reports/${corner}_crossings.txt
set file [open $crossing_report w]
set summary {}
set worst_crossings {}
set crossing_failures 0
puts $file "$database, $corner corner, parasitics $parasitics"
puts $file "latencies from the core_clk port at the corner's delays, without derate or uncertainty"
puts $file "skew is capture minus launch latency, on the worst setup and the worst hold path to each endpoint"
puts $file ""
puts $file [format "%-5s %-9s %8s %8s %8s  %-60s %s" check from launch capture skew endpoint startpoint]
foreach {launch capture} {core_clk slice_clk slice_clk core_clk} {
  foreach {check name} {max setup min hold} {
    set rows [path_skews $launch $capture $check]
    foreach row $rows {
      puts $file [format "%-5s %-9s %8.1f %8.1f %8.1f  %-60s %s" $name $launch {*}$row]
    }
    set count [llength $rows]
    set worst 0.0
    set worst_row ""
    if {$count} {
      set worst_row [worst_row $rows]
      set worst [lindex $worst_row 2]
    }
    set over 0
    foreach row $rows {
      if {abs([lindex $row 2]) > 80} {
        incr over
      }
    }
    set result [expr {$count && abs($worst) <= 80 ? "PASS" : "FAIL"}]
    set line [format "%-7s %-9s -> %-9s %-5s endpoints %5d  over 80 ps %5d  worst skew %7.1f ps  limit 80  %s" \
      $corner $launch $capture $name $count $over $worst $result]
    lappend summary $line
    if {!$count} {
      incr crossing_failures
      fail "no crossing paths from $launch to $capture ($name) at $corner"
    } elseif {abs($worst) > 80} {
      incr crossing_failures
      fail "crossing skew [ps $worst] ps from $launch to $capture at $corner ($name),\
        [lindex $worst_row 4] to [lindex $worst_row 3]"
    }

    # ten worst launch registers, each with its worst endpoint and its count of endpoints over the limit
    # one register often launches to hundreds of endpoints, so a list by endpoint would name few registers
    array unset by_launch
    array unset launch_over
    foreach row $rows {
      set pin [lindex $row 4]
      if {![info exists by_launch($pin)] || abs([lindex $row 2]) > abs([lindex $by_launch($pin) 2])} {
        set by_launch($pin) $row
      }
      if {abs([lindex $row 2]) > 80} {
        incr launch_over($pin)
      }
    }
    set ranked {}
    foreach pin [array names by_launch] {
      lappend ranked [list [expr {abs([lindex $by_launch($pin) 2])}] $by_launch($pin)]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
      set row [lindex $entry 1]
      set pin [lindex $row 4]
      set pin_over [expr {[info exists launch_over($pin)] ? $launch_over($pin) : 0}]
      lappend worst_crossings [format "%-7s %-9s -> %-9s %-5s %7.1f %5d  %s to %s" $corner $launch $capture $name \
        [lindex $row 2] $pin_over $pin [lindex $row 3]]
    }
  }
}
puts $file ""
foreach line $summary {
  puts $file $line
}
puts $file ""
puts $file "worst launch registers: skew in ps, endpoints over 80 ps, launch clock pin to worst capture clock pin"
foreach line $worst_crossings {
  puts $file $line
}
close $file
puts "crossing skew at $corner: [expr {$crossing_failures ? "FAIL" : "PASS"}]"

set file [open $reports/${corner}_summary.txt w]
puts $file [exec cat $tree_report]
puts $file ""
foreach line $summary {
  puts $file $line
}
close $file
puts [exec cat $reports/${corner}_summary.txt]
if {[llength $failures]} {
  puts "clock report at $corner: [llength $failures] failed"
  exit 1
}
puts "clock report at $corner: all passed"
