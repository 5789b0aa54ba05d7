read_db $::env(FLOW_DIR)/grid.odb
check_power_grid -net $::env(SUPPLY_NET)
