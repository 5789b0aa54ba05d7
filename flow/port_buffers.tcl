# Each scan_out pin gets a buffer between it and the gate that holds it low in mode func (the stitch drives the
# pin from the gate itself, which left the 16 ports without an output buffer in runs 20 and 21). The buffer is
# made in the database beside the pin and legalized with the other new cells: insert_buffer stopped with a
# segmentation fault (in makeNewInstName without a buffer name, in the placer's legalCellPos with one). A pin
# whose driver is already a buffer is left alone, so the step may run more than once. Sourced before any
# parasitics are estimated or read in its session: an estimate after an edit stopped with EST-0104.
proc buffer_scan_out_ports {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for the scan_out buffers"
  }
  set buffered 0
  set ports [get_ports scan_out*]
  if {[llength $ports] == 0} {
    error "no scan_out ports to buffer"
  }
  foreach port $ports {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set index 0
    while {[$block findInst scan_out_buffer_$index] ne "NULL"} {
      incr index
    }
    set name scan_out_buffer_$index
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_in]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  return $buffered
}
