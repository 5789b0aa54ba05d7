read_db $::env(FINAL_INPUT)

# a database stitched before the cleanup in scan_stitch.tcl still holds the drivers that held scan_out low
source flow/netlist_cleanup.tcl
puts "unloaded ties and buffers removed: [remove_unloaded_drivers [ord::get_db_block]]"
global_connect

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def

# simulation netlist
# taps, fill and decap have no simulation model, so they are left out
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(FLOW_DIR)/final.v
