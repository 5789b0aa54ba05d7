# Second hand edit on run 30's metal ECO (flow/eco_run30.sh), for clock pin slew at TT on _150355__region2_clock.
# After every net was routed again from the guides, this net ran as one chain of about 40 um from the gate copy
# _150355__region2 (ICGx8DC, FS at 171.882 161.190) west and north round the queue entries to the cluster at
# x = 173 to 176 um, y = 164 to 168 um, whose pins read 60.737 ps at TT against 60. The edit keeps the net a tree:
#   strap: VIA56 on the net's own M6 at y = 158.288 um, M5 up the free track x = 174.108 um, VIA45 onto the net's
#          own M4 at y = 164.796 um, so the north cluster hangs 6.5 um from the trunk
#   cut:   the M6 piece at y = 160.784 um from x = 168.492 to 169.692 um and its two VIA56 go, so the chain splits
#          into a west branch fed from the trunk and a north branch fed through the strap; the M5 stub below the
#          east VIA56 and its patch go too, since without the via they break M5's width, area and end-of-line rules
# A strap without the cut makes a loop, which the delay calculator reads as a worse net (64 ps at the south pins).
# The track x = 174.108 um was read free on M5 from y = 157.9 to 165.2 um in run 33's route, with its neighbours
# at 174.060 and 174.156 free as well; the script stops if the anchors it draws onto are missing.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set net [$block findNet _150355__region2_clock]
if {$net eq "NULL"} { error "no net _150355__region2_clock" }
set wire [$net getWire]
if {$wire eq "NULL"} { error "_150355__region2_clock has no wire" }

# wire as separate items
proc decode {wire} {
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  while 1 {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    switch $op {
      0 - 1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set point {}
      }
      4 {
        set next [$decoder getPoint]
        if {$point ne {}} { lappend items [list segment $layer {*}$point {*}$next] }
        set point $next
      }
      7 {
        set via [$decoder getTechVia]
        lappend items [list via $layer {*}$point [$via getName]]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
      8 {
        lassign [lindex $::rects [incr ::rect_count]] rect_point delta
        if {$rect_point ne $point} { error "patch at $point reads $rect_point in the DEF" }
        lappend items [list rect $layer {*}$point {*}$delta]
      }
      9 - 10 - 11 {}
      default { error "wire op $op not handled" }
    }
  }
  return $items
}

proc encode {wire items} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    lassign $item kind layer x y
    $encoder newPath [$::tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
    switch $kind {
      segment { $encoder addPoint {*}[lrange $item 4 5] }
      via { $encoder addTechVia [$::tech findVia [lindex $item 4]] }
      rect { $encoder addRect {*}[lrange $item 4 7] }
    }
  }
  $encoder end
}

# the decoder's patch rectangles are not readable from Tcl, so they are taken from the net's DEF, in order
set def_file [file rootname $::env(ECO_OUTPUT)].def
write_def $def_file
set rects {}
set channel [open $def_file]
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "    - _150355__region2_clock *" $line]} {
    set inside 1
  } elseif {$inside && [string match "    - *" $line]} {
    break
  }
  if {$inside && [regexp {\( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> x y x1 y1 x2 y2]} {
    lappend rects [list [list $x $y] [list $x1 $y1 $x2 $y2]]
  }
}
close $channel
file delete $def_file
set rect_count -1

set items [decode $wire]
if {$rect_count + 1 != [llength $rects]} { error "[expr {$rect_count + 1}] patches decoded, [llength $rects] in the DEF" }
set count [llength $items]

# anchors
foreach anchor {
  {segment M6 173292 158288 174300 158288}
  {segment M4 173292 164796 175365 164796}
} {
  if {$anchor ni $items} { error "anchor missing on _150355__region2_clock: $anchor" }
}
if {{via M5 174108 158288 VIA56} in $items} {
  puts "eco_run33_clock: the strap stands already, nothing drawn"
  exit
}

# cut
set removed 0
foreach gone {
  {segment M6 168492 160784 169692 160784}
  {via M5 168492 160784 VIA56}
  {via M5 169692 160784 VIA56}
  {segment M5 169692 160784 169692 160812}
  {rect M5 169692 160784 -12 -33 12 -27}
} {
  set index [lsearch -exact $items $gone]
  if {$index < 0} { error "piece to cut not found: $gone" }
  set items [lreplace $items $index $index]
  incr removed
}

# strap
lappend items {via M5 174108 158288 VIA56} {segment M5 174108 158288 174108 164796} {via M4 174108 164796 VIA45}

odb::dbWire_destroy $wire
encode [odb::dbWire_create $net] $items

# read back
set rects [lmap item $items { if {[lindex $item 0] ne "rect"} continue; list [lrange $item 2 3] [lrange $item 4 7] }]
set rect_count -1
if {[decode [$net getWire]] ne $items} { error "_150355__region2_clock reads back other than drawn" }
puts "eco_run33_clock: _150355__region2_clock from $count to [llength $items] pieces, $removed cut, 3 drawn"
write_db $::env(ECO_OUTPUT)
