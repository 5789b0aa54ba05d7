# one fault of each kind that check_floorplan must report: a turned macro, a cell in the keep-out,
# an engine pin on the east edge, a broken scan chain, a chain whose output gate is opened by scan_en
# instead of test_mode, and two reorder macros abutted
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus $status
    break
  }
}

set keepout [[lindex [$block getBlockages] 0] getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$keepout xMin] + 1080}] [expr {[$keepout yMin] + 1080}]
    break
  }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm eng_row_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] 10000 [$die xMax] 10024

set flop [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms]
foreach iterm $flop {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

set gate [$block findInst scan_out_gate_7]
[$gate findITerm B] disconnect
[$gate findITerm B] connect [[$block findBTerm scan_en] getNet]

# bank 1's word 1 moved down onto word 0
set lower [$block findInst {u_rob.u_bank1.g_word\[0\].u_sram.u_macro}]
set upper [$block findInst {u_rob.u_bank1.g_word\[1\].u_sram.u_macro}]
if {$lower eq "NULL" || $upper eq "NULL"} {
  error "bank 1 words 0 and 1 not found"
}
set status [$upper getPlacementStatus]
$upper setPlacementStatus PLACED
$upper setLocation [[$upper getBBox] xMin] [[$lower getBBox] yMax]
$upper setPlacementStatus $status

write_db $::env(FAULT_OUTPUT)
