# one SRAM clock pin moved below a functional clock gate: the trace in flow/clock_trace.tcl must stop the stage
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_reset.* [$inst getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $gated_net
    puts "fault: [$inst getName]/clk on [$gated_net getName]"
    break
  }
}
source flow/clock_trace.tcl
