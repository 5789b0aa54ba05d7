# the README's picture of the routed design: the final database with M1 hidden, 420 pixels wide
read_db $::env(FLOW_DIR)/final.odb
save_image -width 420 -display_option [list {Layers/M1} false] $::env(REPORTS_DIR)/routed.png
