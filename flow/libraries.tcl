# slow corner views of every flavour in use, and the SRAMs' typical views
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(VT_FLAVOURS) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
