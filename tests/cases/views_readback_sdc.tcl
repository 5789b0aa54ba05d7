# one mode's written constraints against the constraint sources, flat on the final database at one corner
set corner $::env(READBACK_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(VT_FLAVOURS) {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(READBACK_SPEF)

# the sources are read as the written file was made, without set_driving_cell
if {$::env(READBACK_SDC) eq "source"} {
  rename ::set_driving_cell ::set_driving_cell_kept
  proc ::set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc constraints/tsp_$::env(READBACK_MODE).sdc
} else {
  read_sdc $::env(READBACK_SDC)
}
puts "constraints $::env(READBACK_SDC) mode $::env(READBACK_MODE) at $corner"
foreach side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "worst %s slack %.1f ps, total %.1f ps" $side $worst $total]
}
