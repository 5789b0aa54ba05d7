source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis, flat
synth -flatten -top $::env(DESIGN_NAME) -run :fine
synth -top $::env(DESIGN_NAME) -run fine:check -noabc
chformal -remove
delete t:\$print
opt -purge

# register names kept for equivalence and scan
splitnets
yosys rename -wire t:\$*DFF*
techmap -map $::env(LATCH_MAP_FILE)

# clock gates, ahead of flop mapping
# SE is tied low here and joined to scan_en by the scan stage, so that gated flops shift
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
