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
# The two banks stand as two columns of nine facing one register channel: bank 0 mirrored with its pins east,
# bank 1 with its pins west. Word w of both banks sits at the same height, with the check word in the middle,
# so each codeword's read select and syndrome stay within one row of the channel. One gap parts each column
# after the check word, for the buses that the router can't take over the macros on M6.
# Stacked macros stand MACRO_ROW_SPACE apart: abutted, each upper macro's rd_out[0] pin (48 nm above its bottom
# edge) faced the lower macro's M4 obstruction at that edge, and the router left one M4 spacing violation at
# every abutment (runs 20 and 21). The space is a whole number of M4 tracks (0.048 um), so that every macro's
# pins stay on the track grid; the halo keeps rows and cells out of it.
set sample [[dict get $rob 0,0] getMaster]
set macro_width [expr {double([$sample getWidth]) / $dbu}]
set macro_height [expr {double([$sample getHeight]) / $dbu}]
set keepout_y [expr {double([[[lindex [$block getBlockages] 0] getBBox] yMin]) / $dbu}]
set gap [snap $::env(MACRO_COLUMN_GAP) $::env(FLOORPLAN_GRID)]
set space $::env(MACRO_ROW_SPACE)
set space_tracks [expr {$space / 0.048}]
if {abs($space_tracks - round($space_tracks)) > 1e-6 || $space <= 0} {
  error "MACRO_ROW_SPACE $space um is not a positive whole number of M4 tracks (0.048 um)"
}
set column_height [expr {9 * $macro_height + $gap + 7 * $space}]
set top [expr {$keepout_y - $::env(MACRO_HALO)}]
set bottom [snap [expr {$top - $column_height}] $::env(FLOORPLAN_GRID)]
if {$bottom + $column_height > $top + 1e-6} {
  set bottom [expr {$bottom - $::env(FLOORPLAN_GRID)}]
}
if {$bottom < $core_y} {
  error "reorder columns of [format %.3f $column_height] um do not fit between the core's south edge and the keep-out"
}
puts [format "reorder columns: y %.3f to %.3f, %.3f um between stacked macros, gap %.3f um" $bottom \
  [expr {$bottom + $column_height}] $space $gap]
set bank0_x [snap [expr {$core_x + $::env(MACRO_WEST_STRIP)}] 0.432]
set bank1_x [snap [expr {$bank0_x + $macro_width + $::env(MACRO_CHANNEL)}] 0.432]
set rows {0 1 2 3 8 4 5 6 7}
dict for {key inst} $rob {
  lassign [split $key ,] bank word
  set row [lsearch $rows $word]
  # four spaces below the gap, three above it
  set y [expr {$bottom + $row * $macro_height + ($row > 4 ? $gap + ($row - 1) * $space : $row * $space)}]
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] -location [list $bank0_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $bank1_x $y] -orientation R0
  }
}

# tracker in the north band, above the register channel, pins west towards the probe unit
set inst [lindex $tracker 0]
set tracker_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
set x [snap [expr {$bank0_x + $macro_width + $::env(MACRO_CHANNEL) / 2}] 0.432]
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
