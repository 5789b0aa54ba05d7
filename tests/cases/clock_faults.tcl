# a chain of delay cells between one slice_clk leaf net and its registers, which the clock report must
# show as slice_clk skew and as skew on the crossings through those registers
# the leaf is found by a timing query, so that it clocks a crossing endpoint on any layout: the clock net of the
# slice_clk register that ends the worst core_clk to slice_clk setup path
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(VT_FLAVOURS) {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${release}.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(FAULT_INPUT)
read_sdc constraints/tsp_func.sdc
set block [ord::get_db_block]

set paths [find_timing_paths -from [get_clocks core_clk] -to [get_clocks slice_clk] -path_delay max]
if {![llength $paths]} {
  puts "no core_clk to slice_clk path found"
  exit 1
}
set pin [[lindex $paths 0] pin]
set endpoint [get_full_name $pin]
set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
if {$register eq "NULL" || ![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} {
  puts "the crossing endpoint $endpoint is not on a register"
  exit 1
}
set clock_pin [$register findITerm CLK]
if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
  puts "the crossing endpoint's register [$register getName] has no clock net"
  exit 1
}
set leaf [$clock_pin getNet]
set registers 0
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    incr registers
  }
}
puts "crossing endpoint $endpoint on slice_clk leaf [$leaf getName] of $registers registers"

# delay chain at the leaf's driver
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
lassign [$driver getLocation] x y
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set previous $leaf
for {set index 0} {$index < 10} {incr index} {
  set delay [odb::dbInst_create $block $master clock_fault_delay_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_fault_net_$index]
  $net setSigType CLOCK
  [$delay findITerm A] connect $previous
  [$delay findITerm Y] connect $net
  set previous $net
}
set moved 0
foreach iterm [$leaf getITerms] {
  if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $previous
    incr moved
  }
}
global_connect
puts "[$leaf getName]: $moved registers behind 10 delay cells"
write_db $::env(FAULT_OUTPUT)
