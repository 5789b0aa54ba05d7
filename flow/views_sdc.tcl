read_db $::env(FLOW_DIR)/final.odb
source flow/libraries.tcl
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_slow.spef

# the cluster top drives every input with its own cells, so set_driving_cell is passed over
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}

# the port budgets are resolved here to reference pins at the slow corner's mean arrival, so the written file
# needs neither the constraint sources nor the budget procedures
set ::clock_tree_built 1
set mode $::env(VIEW_MODE)
read_sdc constraints/tsp_$mode.sdc
set sdc $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$mode.sdc
write_sdc -no_timestamp $sdc

# write_sdc gives times in the session's units without saying so
set stream [open $sdc]
set text [read $stream]
close $stream
set stream [open $sdc w]
puts -nonewline $stream "set_units -time ps -capacitance fF\n$text"
close $stream
