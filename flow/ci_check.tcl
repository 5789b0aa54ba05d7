read_db $::env(FLOW_DIR)/stitched.odb
source flow/libraries.tcl
set block [ord::get_db_block]
set failures {}

# constraints that match nothing
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc: $line"
  }
}

# unconstrained endpoints and unclocked registers
# An endpoint that only the asynchronous inputs reach is bounded by their set_max_delay, as sign-off counts it.
# In shift mode OpenSTA passes no clock through a gate whose test enable is held at 1, so that mode is left
# to the sign-off early run, which times those registers.
if {$::env(CHECK_ENDPOINTS)} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set setup_log [utl::teeStringEnd]
  set section ""
  foreach line [split $setup_log \n] {
    set line [string trim $line]
    if {[string match Warning:* $line]} {
      set section $line
      continue
    }
    if {$line eq ""} continue
    set sink [get_pins -quiet $line]
    if {[string match "*unconstrained endpoints*" $section] && [llength $sink]} {
      set sources {}
      foreach start [get_fanin -to $sink -startpoints_only -flat] {
        lappend sources [get_full_name $start]
      }
      set bounded [expr {[llength $sources] > 0}]
      foreach source $sources {
        if {$source ni $::env(ASYNCHRONOUS_INPUTS)} {
          set bounded 0
        }
      }
      if {$bounded} continue
    }
    lappend failures "check_setup: $section $line"
  }
}

# macros: fixed, inside the core, apart from each other and from the keep-out
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[overlaps $box $keepout]} {
    lappend failures "macro $name enters the keep-out"
  }
  foreach other $macros {
    if {[$other getId] > [$inst getId] && [overlaps $box [$other getBBox]]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin on its net; the grid stage has already found both nets in one piece
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] flow checks failed for $::env(CHECK_SDC)"
}
puts "flow checks passed for $::env(CHECK_SDC)"
