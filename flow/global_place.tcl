read_db $::env(FLOW_DIR)/grid.odb
source flow/libraries.tcl
# scan_en stays held here: timing-driven placement would otherwise buffer its 32,000 loads as one long chain
# and then chase the scan enable pins instead of the functional paths
read_sdc constraints/tsp_func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# timing-driven placement repairs the netlist as it goes, which takes half an hour at this size,
# so the CI run places for wire length alone
set options {}
if {$::env(GLOBAL_PLACE_TIMING)} {
  lappend options -timing_driven -routability_driven
}
global_placement {*}$options -density $::env(PLACE_DENSITY)
global_connect

estimate_parasitics -placement
report_tns
report_wns
write_db $::env(FLOW_DIR)/global_place.odb
