set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVOURS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, with each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# the keep-out takes a fixed share of the core, so the core is sized for the utilization over what is left
set grid $::env(FLOORPLAN_GRID)
set keepout_share [expr {$::env(KEEPOUT_WIDTH_FRACTION) * $::env(KEEPOUT_HEIGHT_FRACTION)}]
if {[llength $::env(CORE_SIZE)] == 2} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set needed [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
  set core_width [expr {round(sqrt($needed / (1.0 - $keepout_share) / $::env(FLOORPLAN_ASPECT)) / $grid) * $grid}]
  set core_height [expr {$needed / (1.0 - $keepout_share) / $core_width}]
  set keepout_width [expr {round($core_width * $::env(KEEPOUT_WIDTH_FRACTION) / $grid) * $grid}]
  set keepout_height [expr {round($core_height * $::env(KEEPOUT_HEIGHT_FRACTION) / $grid) * $grid}]
  set core_height [expr {round(($needed + $keepout_width * $keepout_height) / $core_width / 0.54) * 0.54}]
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# process monitor keep-out
# closed to cells and to M1-M5 from the core's north-east corner out to the die edge
set keepout_width [expr {round($core_width * $::env(KEEPOUT_WIDTH_FRACTION) / $grid) * $grid}]
set keepout_height [expr {round($core_height * $::env(KEEPOUT_HEIGHT_FRACTION) / $grid) * $grid}]
set keepout [list [expr {$margin + $core_width - $keepout_width}] [expr {$margin + $core_height - $keepout_height}] \
  $die_width $die_height]
create_blockage -region $keepout
lassign $keepout x1 y1 x2 y2
foreach name $::env(KEEPOUT_LAYERS) {
  odb::dbObstruction_create $block [[$db getTech] findLayer $name] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# rows end at the keep-out, and those that touch it too, since a rail on its edge is cut away
# The rows beside the keep-out stop KEEPOUT_HALO short of its west edge. With cells up to that edge, the router
# left Metal Spacing violations against the M2 and M4 obstructions there (runs 24, 25 and 28), where pins and
# the last tracks before the edge crowd together.
set row_end [expr {round(($x1 - $::env(KEEPOUT_HALO)) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < round($y1 * $dbu)} continue
  set site [$row getSite]
  set sites [expr {($row_end - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_create $block [$row getName]_west $site [$box xMin] [$box yMin] [$row getOrient] \
    [$row getDirection] $sites [$site getWidth]
  odb::dbRow_destroy $row
}

set usable [expr {$core_width * $core_height - $keepout_width * $keepout_height}]
set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $report [format "keep-out %.2f x %.2f um at (%.2f %.2f)" $keepout_width $keepout_height $x1 $y1]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $usable}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/floorplan.txt]

write_db $::env(FLOW_DIR)/floorplan.odb
