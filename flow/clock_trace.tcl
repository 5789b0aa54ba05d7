# every SRAM clock pin must trace back to the root mux through buffers alone
# A macro below a functional clock gate gets no edge when only its read is enabled, and ECC stage 1 would take
# another slot's codeword as valid.
set block [ord::get_db_block]
set gated {}
set traced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    set path {}
    while {1} {
      if {$net eq "NULL"} {
        lappend gated "[$inst getName]/[[$iterm getMTerm] getName] (unconnected)"
        break
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} {
        lappend gated "[$inst getName]/[[$iterm getMTerm] getName] (no driver on [$net getName])"
        break
      }
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[$source getName] eq "u_clock_reset.u_root_mux.u_mux"} {
        incr traced
        break
      }
      if {![string match BUF* $master]} {
        lappend gated "[$inst getName]/[[$iterm getMTerm] getName] below [$source getName] ($master)"
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
}
puts "SRAM clock pins traced to the root through buffers alone: $traced"
if {[llength $gated]} {
  error "SRAM clock pins not on an ungated core_clk leaf: [llength $gated], first [lindex $gated 0]"
}
