# asynchronous resets
# each reset asserts asynchronously and is released through its own synchronizer, so only the wire to the
# synchronizers is bounded (one core period) and the removal side is left to the synchronizer
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_core_n rst_slice_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_slice_n rst_cfg_n}]
