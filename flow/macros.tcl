read_db $::env(FLOW_DIR)/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# macros by master
set rob {}
set tracker {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64"} {
    if {![regexp {bank([01])\D.*word\W*([0-8])\D} [$inst getName] -> bank word]} {
      error "reorder macro [$inst getName] names no bank and word"
    }
    if {[dict exists $rob $bank,$word]} {
      error "bank $bank word $word appears twice"
    }
    dict set rob $bank,$word $inst
  } elseif {$master eq "fakeregfile_128x64" && [string match *tracker* [$inst getName]]} {
    lappend tracker $inst
  }
}
if {[dict size $rob] != 18 || [llength $tracker] != 1} {
  error "expected 18 reorder macros and one tracker, found [dict size $rob] and [llength $tracker]"
}

# reorder buffer
# Three columns of six sit in the centre-west, each with its pins facing a channel on its west side.
# Bank 0 fills the lower three rows and bank 1 the upper three, with word w in column w/3.
set sample [[dict get $rob 0,0] getMaster]
set macro_width [expr {double([$sample getWidth]) / $dbu}]
set macro_height [expr {double([$sample getHeight]) / $dbu}]
set channel $::env(MACRO_CHANNEL)
set keepout_y [expr {double([[[lindex [$block getBlockages] 0] getBBox] yMin]) / $dbu}]
set west [expr {$core_x + $core_width * $::env(MACRO_WEST_STRIP_FRACTION)}]
# a gap between the rows of a column lets M2 and M4 cross it, as the macros block M1 to M4 (a trial, see run 12)
set gap [snap $::env(MACRO_ROW_GAP) $::env(FLOORPLAN_GRID)]
set bottom [expr {$core_y + ($keepout_y - $core_y - 6 * $macro_height - 5 * $gap) / 2}]
dict for {key inst} $rob {
  lassign [split $key ,] bank word
  set column [expr {$word / 3}]
  set row [expr {3 * $bank + $word % 3}]
  set x [snap [expr {$west + $channel + $column * ($channel + $macro_width)}] 0.432]
  set y [snap [expr {$bottom + $row * ($macro_height + $gap)}] $::env(FLOORPLAN_GRID)]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# tracker in the north band, above the first column
set inst [lindex $tracker 0]
set tracker_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
set x [snap [expr {$west + $channel}] 0.432]
set y [snap [expr {$core_y + $core_height - $tracker_height - $::env(MACRO_HALO)}] $::env(FLOORPLAN_GRID)]
if {$y + $tracker_height > $core_y + $core_height} {
  set y [expr {$y - $::env(FLOORPLAN_GRID)}]
}
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0

set report [open $::env(REPORTS_DIR)/macros.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-40s %-20s %s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

write_db $::env(FLOW_DIR)/macros.odb
