# Hand route of eco_hold_net_123823 on run 30's metal ECO (flow/eco_run30.sh): the router left this one net, from
# the hold cell eco_hold_buf_123844 (HB4xp67, FS at 136.404 14.850) to the SI pin of
# u_rob.g_channel[3].u_gather.first_data[60]$_DFFE_PP_ (SDFHx1, N at 135.918 14.580), without a wire and reported no
# violation. The path keeps to free tracks read from run 30's ECO route: V1 on the cell's Y bar at (136.755 15.003),
# M2 west to the M3 track at x = 136.413, M3 down across the row's rail, and V2 onto the SI pin's own M2 at y = 14.697.
# Every other V2 in the window stands at least 30 nm from both new cuts.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet eco_hold_net_123823]
if {$net eq "NULL"} { error "no net eco_hold_net_123823" }
if {[$net getWire] ne "NULL"} {
  puts "eco_run30_wire: eco_hold_net_123823 has a wire already, nothing drawn"
  exit
}

proc at {value} { return [expr {round($value * $::dbu)}] }

set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint [at 136.755] [at 15.003]
$encoder addTechVia [$tech findVia VIA12]
$encoder addPoint [at 136.413] [at 15.003]
$encoder addTechVia [$tech findVia VIA23]
$encoder addPoint [at 136.413] [at 14.697]
$encoder addTechVia [$tech findVia VIA23]
$encoder end

puts "eco_run30_wire: eco_hold_net_123823 routed by hand, [$wire length] dbu of wire"
write_db $::env(ECO_OUTPUT)
