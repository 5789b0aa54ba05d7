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
set rob_top 0
set rob_east 0
set word_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set box [$inst getBBox]
  set rob_top [expr {max($rob_top, double([$box yMax]) / $dbu)}]
  set rob_east [expr {max($rob_east, double([$box xMax]) / $dbu)}]
  if {[regexp {bank0\D.*word\W*([0-8])\D} [$inst getName] -> word]} {
    dict set word_rows $word [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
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

# engine link, west: descriptors above the reorder columns, and each word of the row beside the macro row
# that holds it, where its correction and output flops sit; the row's control beside the check word
constrain [ports eng_desc_*] left $rob_top $die_height
for {set word 0} {$word < 8} {incr word} {
  set names {}
  for {set bit [expr {64 * $word}]} {$bit < 64 * ($word + 1)} {incr bit} {
    lappend names "eng_row_data\[$bit\]"
  }
  constrain $names left {*}[dict get $word_rows $word]
}
set control {}
foreach name [ports eng_row_*] {
  if {![string match eng_row_data* $name]} {
    lappend control $name
  }
}
constrain $control left {*}[dict get $word_rows 8]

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

# clocks, south, just east of the reorder columns, under the registers' centre, where the tree's trunk starts;
# the root mux sits beside them, so the port's weak driver sees a short net
constrain {core_clk scan_clk} bottom [expr {$rob_east + 2.0}] [expr {$rob_east + 6.0}]

# APB, resets, divider and scan, south
set south {}
foreach pattern {apb_* rst_* div_* test_mode scan_en scan_in* scan_out*} {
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
