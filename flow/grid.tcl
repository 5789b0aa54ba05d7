read_db $::env(FLOW_DIR)/pins.odb
set block [ord::get_db_block]

# taps
# rows are cut around each macro by its halo, which also keeps cells off the macro edges
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# Rails and straps on M1-M5 stop at the keep-out, while M6 and above cross it. The M8/M9 mesh carries the
# block pins, and sparse M7 straps join M6 to M8, since both run east-west.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the cut spacing on V6 and V8, so their pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# the macros' rails are horizontal on M4 and join the core grid's M5 straps
define_pdn_grid -name macros -macro -cells {fakeram7_128x64 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(FLOW_DIR)/grid.odb
