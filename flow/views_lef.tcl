read_db $::env(FLOW_DIR)/final.odb
set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

# process monitor keep-out
# write_abstract_lef covers the whole outline on every layer it finds in use. The keep-out belongs to the
# cluster top, so it is opened again on the placement layers and on the routing layers that the block leaves
# free there; the block's own straps cross it on the layers above.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
if {[llength $keepouts] != 1} {
  error "expected one placement blockage for the keep-out, found [llength $keepouts]"
}
lassign [lindex $keepouts 0] keep_x0 keep_y0 keep_x1 keep_y1
set free_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x0 * $dbu && [$box yMin] <= $keep_y0 * $dbu && [$box xMax] >= $keep_x1 * $dbu \
    && [$box yMax] >= $keep_y1 * $dbu} {
    lappend free_layers [[$box getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    lappend free_layers [$layer getName]
  }
}

set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set around {}
foreach {x0 y0 x1 y1} [list 0 0 $width $keep_y0 0 $keep_y1 $width $height 0 $keep_y0 $keep_x0 $keep_y1 \
  $keep_x1 $keep_y0 $width $keep_y1] {
  if {$x1 > $x0 && $y1 > $y0} {
    lappend around [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
  }
}

set stream [open $lef]
set lines [split [read $stream] "\n"]
close $stream
set output {}
set in_obs 0
set layer ""
set opened {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$in_obs && $layer in $free_layers && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> \
    x0 y0 x1 y1]} {
    if {$x0 != 0 || $y0 != 0 || abs($x1 - $width) > 1e-3 || abs($y1 - $height) > 1e-3} {
      error "obstruction on $layer is not the whole outline: $line"
    }
    lappend output {*}$around
    lappend opened $layer
    continue
  }
  lappend output $line
}
set stream [open $lef w]
puts -nonewline $stream [join $output "\n"]
close $stream
puts "keep-out $keep_x0 $keep_y0 $keep_x1 $keep_y1 left open on [lsort -unique $opened]"
