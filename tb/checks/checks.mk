NETLIST ?= build/flow/final.v
CHAIN_REPORT ?= build/flow/reports/scan_chains_ordered.txt
CHECKS_DIR = build/checks
CHECK_THREADS ?= 4
MACRO_MODELS = sim/fakeram7_128x64.v sim/fakeregfile_128x64.v

.PHONY: scan-shift scan-shift-faults four-state four-state-faults divider-sync divider-sync-faults

scan-shift:
	python3 scripts/scan_shift.py --netlist $(NETLIST) --report $(CHAIN_REPORT) --work $(CHECKS_DIR)/scan_shift \
	  --models $(MACRO_MODELS) --threads $(CHECK_THREADS)

# the check must fail on a netlist whose chains 3 and 4 take each other's scan input, and whose chain 7 leaves
# through an output gate that scan_en opens in place of test_mode
scan-shift-faults:
	mkdir -p $(CHECKS_DIR)/scan_shift_faults
	python3 tests/cases/scan_swap_inputs.py $(NETLIST) $(CHECKS_DIR)/scan_shift_faults/swapped_inputs.v
	python3 tests/cases/scan_gate_on_scan_en.py $(CHECKS_DIR)/scan_shift_faults/swapped_inputs.v \
	  $(CHECKS_DIR)/scan_shift_faults/swapped.v
	! python3 scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan_shift_faults/swapped.v --report $(CHAIN_REPORT) \
	  --work $(CHECKS_DIR)/scan_shift_faults --models $(MACRO_MODELS) --threads $(CHECK_THREADS) \
	  > $(CHECKS_DIR)/scan_shift_faults/result.txt
	cat $(CHECKS_DIR)/scan_shift_faults/result.txt
	grep -q "FAIL  chain 3: scan_in\[3\] reaches scan_out\[4\]" $(CHECKS_DIR)/scan_shift_faults/result.txt
	grep -q "FAIL  chain 3: [0-9]* of [0-9]* bits wrong" $(CHECKS_DIR)/scan_shift_faults/result.txt
	grep -q "FAIL  chain 7: after .* the scan path reaches nothing" $(CHECKS_DIR)/scan_shift_faults/result.txt
	grep -q "FAIL  chain 4: [0-9]* of [0-9]* bits wrong" $(CHECKS_DIR)/scan_shift_faults/result.txt

# RTL always, and the gate netlist once it exists
four-state:
	python3 scripts/four_state.py --models $(MACRO_MODELS) --work $(CHECKS_DIR)/four_state
	test -f $(NETLIST) || { echo "FAIL  four-state on gates: $(NETLIST) not found"; exit 1; }
	python3 scripts/four_state.py --netlist $(NETLIST) --models $(MACRO_MODELS) --work $(CHECKS_DIR)/four_state_gates

# the check must fail on RTL whose output queue count has no reset
four-state-faults:
	mkdir -p $(CHECKS_DIR)/four_state_faults
	! python3 scripts/four_state.py --patch tests/cases/four_state_unreset_queue_count.patch --models $(MACRO_MODELS) \
	  --work $(CHECKS_DIR)/four_state_faults/run > $(CHECKS_DIR)/four_state_faults/result.txt
	cat $(CHECKS_DIR)/four_state_faults/result.txt
	grep -q "FAIL  unknown after edge [0-9]*: eng_row_valid=x" $(CHECKS_DIR)/four_state_faults/result.txt

# RTL for the cycle table and waveform, then the gate netlist once it exists
divider-sync:
	python3 scripts/divider_sync.py --models $(MACRO_MODELS) --work $(CHECKS_DIR)/divider_sync
	cat $(CHECKS_DIR)/divider_sync/divider_sync.txt
	test -f $(NETLIST) || { echo "FAIL  divider sync on gates: $(NETLIST) not found"; exit 1; }
	python3 scripts/divider_sync.py --netlist $(NETLIST) --models $(MACRO_MODELS) --work $(CHECKS_DIR)/divider_sync_gates

# the check must fail when div_sync comes after the reset release, and on a divider that starts slice_clk one
# core cycle late
divider-sync-faults:
	mkdir -p $(CHECKS_DIR)/divider_sync_faults
	! python3 scripts/divider_sync.py --plusargs tests/cases/divider_sync_after_reset.args --models $(MACRO_MODELS) \
	  --work $(CHECKS_DIR)/divider_sync_faults/late > $(CHECKS_DIR)/divider_sync_faults/late.txt
	cat $(CHECKS_DIR)/divider_sync_faults/late.txt
	grep -q "FAIL  edge E0+2 ([0-9]*): slice_clk x, expected 1" $(CHECKS_DIR)/divider_sync_faults/late.txt
	! python3 scripts/divider_sync.py --patch tests/cases/divider_wrong_slice_phase.patch --models $(MACRO_MODELS) \
	  --work $(CHECKS_DIR)/divider_sync_faults/phase > $(CHECKS_DIR)/divider_sync_faults/phase.txt
	cat $(CHECKS_DIR)/divider_sync_faults/phase.txt
	grep -q "FAIL  edge E0+1 ([0-9]*): slice_clk 1, expected 0" $(CHECKS_DIR)/divider_sync_faults/phase.txt
