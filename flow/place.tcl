read_db $::env(FLOW_DIR)/stitched.odb
source flow/libraries.tcl
read_sdc flow/tsp_flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# port buffers
# buffer_ports passes over inputs under case analysis, so test_mode gets its buffer by hand
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
set test_mode_net [[[ord::get_db_block] findBTerm test_mode] getNet]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$test_mode_net getName]] -buffer_name test_mode_input

# electrical and setup repair
repair_design
foreach {cell port} {TIELOx1 L TIEHIx1 H} {
  foreach lib_cell [get_lib_cells */${cell}_ASAP7_75t_*] {
    repair_tie_fanout -separation 10 [get_name [get_property $lib_cell library]]/[get_name $lib_cell]/$port
  }
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $::env(FLOW_DIR)/placed.odb

# worst paths by clock pair at the slow corner
set clocks {core_clk slice_clk cfg_clk}
set report $::env(REPORTS_DIR)/place_timing.txt
set file [open $report w]
puts $file "clock pair            endpoints failing   WNS ps      TNS ps"
foreach launch $clocks {
  foreach capture $clocks {
    set paths [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} continue
    set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [sta::time_sta_ui [$path slack]]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $file [format "%-9s -> %-9s %8d %8d %10.1f %11.1f" $launch $capture [llength $paths] $failing $worst $total]
  }
}
close $file
foreach launch $clocks {
  foreach capture $clocks {
    report_checks -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 3 \
      -format full_clock -fields {fanout capacitance slew} -digits 1 >> $report
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -12 $report]

# cell counts and threshold-voltage share
set cells 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set file [open $::env(REPORTS_DIR)/place_cells.txt w]
puts $file [format "cells %d, area %.1f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
close $file
puts [exec cat $::env(REPORTS_DIR)/place_cells.txt]

# layout picture
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/placed.png
