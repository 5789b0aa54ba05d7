# one corner a session
# with several corners loaded, the fast view takes the slow corner's clock-to-output and divided-clock latency
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(VT_FLAVOURS) {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}

# the SRAMs have a typical view only, read at every corner
# write_timing_model sets the SDC's derates aside, so their 10% margin is not in the model either
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef

# model constraints
# port delays, loads and derates are set aside by write_timing_model, and set_driving_cell would be counted
# into every arc, so only the clock, the mode and the reset exceptions are read
read_sdc flow/views_model.sdc

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEWS_DIR)/${name}_$corner.lib
