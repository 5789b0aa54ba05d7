read_db $::env(FLOW_DIR)/global_route_repair.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/tsp_flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  error "global_route_repair.odb holds no global routes"
}

# detailed route
# a database after each pass, in drt_snapshots/ (drt_iterN.odb), so that a route stopped in a later pass still
# leaves the last whole pass to judge
file mkdir $::env(FLOW_DIR)/drt_snapshots
detailed_route_debug -snapshot_dir $::env(FLOW_DIR)/drt_snapshots
set_debug_level DRT snapshot 1
detailed_route -output_drc $::env(REPORTS_DIR)/detail_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
check_antennas -report_file $::env(REPORTS_DIR)/detail_route_antennas.txt

# filler cells in every gap, after routing, as they have no signal pins
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(FLOW_DIR)/route.odb
# the recipe accepts the router's exit status only after this mark (flow/flow.mk)
set mark [open $::env(FLOW_DIR)/route.written w]
puts $mark "route.odb written"
close $mark

# run 28's session hung in its exit after this point, in the allocator's lock with every thread spinning, so the
# session ends itself once the database is marked written; the recipe accepts that exit status after the mark
exec kill -9 [pid]
