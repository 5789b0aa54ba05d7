read_db $::env(FLOW_DIR)/macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# keep-out and reorder macros, as placed
set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_x [expr {double([$keepout xMin]) / $dbu}]
set keepout_y [expr {double([$keepout yMin]) / $dbu}]
set rob_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set rob_bottom [expr {min($rob_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set placed {}
proc constrain {names edge from to} {
  global placed
  if {![llength $names]} {
    error "no ports for $edge $from-$to"
  }
  set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $from]-[format %.3f $to]
  lappend placed {*}$names
}

# engine link, west: descriptors in the upper half, rows beside the delivery
set middle [expr {$die_height / 2}]
constrain [ports eng_desc_*] left $middle $die_height
constrain [ports eng_row_*] left $rob_bottom $middle

# snoop channel, north, west of the keep-out
constrain [ports snp_*] top 0 $keepout_x

# slice channels, east below the keep-out: requests in the upper part, responses in the lower part,
# each channel in a band sized by its pin count
set requests {}
set responses {}
set total 0
for {set channel 0} {$channel < 4} {incr channel} {
  set request [concat [ports slc${channel}_req_*]]
  set response [ports slc${channel}_rsp_*]
  lappend requests $request
  lappend responses $response
  incr total [expr {[llength $request] + [llength $response]}]
}
set pitch [expr {$keepout_y / $total}]
set top $keepout_y
foreach group [concat $requests $responses] {
  set bottom [expr {$top - [llength $group] * $pitch}]
  constrain $group right $bottom $top
  set top $bottom
}

# APB, clocks, resets, divider and scan, south
set south {}
foreach pattern {apb_* core_clk scan_clk rst_* div_* test_mode scan_*} {
  lappend south {*}[ports $pattern]
}
constrain $south bottom 0 $die_width

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  if {[$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without an edge: [lrange $missing 0 20]"
}

place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -exclude top:[format %.3f $keepout_x]-[format %.3f $die_width] \
  -exclude right:[format %.3f $keepout_y]-[format %.3f $die_height]

write_db $::env(FLOW_DIR)/pins.odb
