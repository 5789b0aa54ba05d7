read_db $::env(FLOW_DIR)/global_route_repair.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/tsp_flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  error "global_route_repair.odb holds no global routes"
}

# V1 guards on each ICGx8DC while the router runs. The router checks V1 against V1 at the technology's 18 nm in
# every direction, while the deck's corner-to-corner rules for V1 are 23 nm (V1.S.2, both with an M2 end cap), 27 nm
# and 30 nm. On this cell an access via on the CLK pin's upper M1 segments can stand 18.4 to 23 nm corner to corner
# from the pin's own V1, which sign-off's deck marks as V1.S.2. Each box covers,
# in the cell's own coordinates, every via cut of the router's VIA12 on the CLK pin's M1 that lies corner to corner
# between 18 and 30 nm from one of the cell's V1 shapes, as scripts/v1_guards.py works them out from the cell's LEF
# (make check-v1-guards compares them); the router then keeps its vias clear of them and reaches the pin elsewhere on
# its M1 or on its M2. The guards go before the database is written.
set guard_boxes {
  {0.893 0.178 0.927 0.196} {1.665 0.178 1.699 0.196}
  {0.282 0.171 0.312 0.189} {2.286 0.171 2.316 0.189} {0.296 0.135 0.315 0.153}
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set v1_layer [[[ord::get_db] getTech] findLayer V1]
set guards {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "ICGx8DC_ASAP7_75t_*" [$master getName]]} continue
  set bbox [$inst getBBox]
  set xl [$bbox xMin]; set yl [$bbox yMin]; set xh [$bbox xMax]; set yh [$bbox yMax]
  set orient [$inst getOrient]
  foreach box $guard_boxes {
    lassign [lmap v $box {expr {round($v * $dbu)}}] x0 y0 x1 y1
    switch $orient {
      R0   { set r [list [expr {$xl + $x0}] [expr {$yl + $y0}] [expr {$xl + $x1}] [expr {$yl + $y1}]] }
      MX   { set r [list [expr {$xl + $x0}] [expr {$yh - $y1}] [expr {$xl + $x1}] [expr {$yh - $y0}]] }
      MY   { set r [list [expr {$xh - $x1}] [expr {$yl + $y0}] [expr {$xh - $x0}] [expr {$yl + $y1}]] }
      R180 { set r [list [expr {$xh - $x1}] [expr {$yh - $y1}] [expr {$xh - $x0}] [expr {$yh - $y0}]] }
      default { error "[$inst getName]: orientation $orient has no guard transform" }
    }
    lappend guards [odb::dbObstruction_create $block $v1_layer {*}$r]
  }
}
puts "detail route: [llength $guards] V1 guards on the ICGx8DC cells' CLK pins"

# detailed route
# a database after each pass, in drt_snapshots/ (drt_iterN.odb), so that a route stopped in a later pass still
# leaves the last whole pass to judge
file mkdir $::env(FLOW_DIR)/drt_snapshots
detailed_route_debug -snapshot_dir $::env(FLOW_DIR)/drt_snapshots
set_debug_level DRT snapshot 1
detailed_route -output_drc $::env(REPORTS_DIR)/detail_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
check_antennas -report_file $::env(REPORTS_DIR)/detail_route_antennas.txt
foreach guard $guards {
  odb::dbObstruction_destroy $guard
}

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
