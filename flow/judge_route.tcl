# a detailed route judged before it ends: setup and hold at one corner on parasitics extracted from a pass's
# snapshot, and a picture of the layout
read_db $::env(JUDGE_DB)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/tsp_flow.sdc

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(REPORTS_DIR)/judge_route.spef
write_spef $spef
read_spef $spef

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

save_image -resolution 0.2 -display_option [list {Layers/M1} false] $::env(REPORTS_DIR)/judge_route.png
