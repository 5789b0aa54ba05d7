# A setup margin on the enables of the functional clock gates, for the repairs between the tree and detailed
# routing alone; the constraints, the Vt-swap ECO and sign-off do not have it. An enable net reaches every copy of
# its gate across the die through a chain of repeaters, and the route's extraction reads the longest of those
# paths about 10% slower than the global route's estimate (runs/40). The cells and nets in the fan-in of every
# functional gate's enable therefore carry a late derate of ENABLE_SETUP_DERATE (the constraints' 1.05 and the
# estimate's shortfall) in these repairs.
proc gate_enable_margin {} {
  set derate $::env(ENABLE_SETUP_DERATE)
  set enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_reset.* [$inst getName]]} {
      lappend enables [get_pins [$inst getName]/ENA]
    }
  }
  if {![llength $enables]} { error "gate_enable_margin: no functional clock gate found" }
  set cells [get_fanin -to $enables -only_cells -flat]
  set pins [get_fanin -to $enables -flat]
  set nets [get_nets -of_objects $pins]
  set_timing_derate -late -cell_delay -data $derate $cells
  set_timing_derate -late -net_delay -data $derate $nets
  puts [format "enable setup margin: late derate %.2f on %d cells and %d nets in the fan-in of %d clock gate enables" \
    $derate [llength $cells] [llength $nets] [llength $enables]]
}
