read_db $::env(FLOW_DIR)/cts_repair.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach layers {M2-M3 M4-M5 M6-M7} {
  set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT_[string map {- _} $layers])
}

# global route
# An overflow stops the stage, since detailed routing from an overflowed guide does not converge. Timing-driven
# maze routing estimates parasitics for slack at every pass, which ran for over 50 minutes at this size, so the
# critical nets get no preference. The libraries and constraints are not read: with them loaded the first route
# was still in its maze passes after 40 minutes, against 5 without them.
# Timing is repaired on this route's parasitics in the next stage (flow/global_route_repair.tcl). On the first
# floorplan such a repair reached -787 ps and its incremental route overflowed (GRT-0116); with the floorplan of
# run 20 and later it has room.
global_route -congestion_iterations 30 -critical_nets_percentage 0 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
global_connect

# ASAP7's technology LEF has no antenna rules, so this reports for the record only
check_antennas -report_file $::env(REPORTS_DIR)/global_route_antennas.txt

write_db $::env(FLOW_DIR)/global_route.odb
