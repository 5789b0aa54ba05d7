read_db $::env(REPAIR_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/tsp_flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(MIN_CLOCK_LAYER)
estimate_parasitics -placement

# setup at the slow corner, hold at the fast corner, each in a session of its own
if {$::env(REPAIR_CHECK) eq "setup"} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
} else {
  # the platform's hold buffers (HB1xp67 to HB4xp67) are barred by its dont-use list with every other cell of
  # fractional drive; the repair may take them, since one gives about three times a BUFx2's delay at FF and the
  # SRAM inputs need about 50 ps of hold each
  if {$::env(HOLD_DELAY_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $::env(REPAIR_OUTPUT)

