# setup and hold at the slow corner on global-route parasitics, to judge a global route before detailed routing
read_db $::env(JUDGE_DB)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/tsp_flow.sdc
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
