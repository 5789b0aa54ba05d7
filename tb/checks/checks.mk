NETLIST ?= build/flow/final.v
CHAIN_REPORT ?= build/flow/reports/scan_chains_ordered.txt
CHECKS_DIR = build/checks
CHECK_THREADS ?= 4
MACRO_MODELS = sim/fakeram7_128x64.v sim/fakeregfile_128x64.v

.PHONY: scan-shift scan-shift-faults four-state four-state-faults divider-sync divider-sync-faults crossing-skew \
  crossing-skew-faults peak-faults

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

# the check must fail when div_sync comes after the reset release, on a divider that starts slice_clk one
# core cycle late, and on a divider that takes div_sync while only one divided domain is in reset
divider-sync-faults:
	mkdir -p $(CHECKS_DIR)/divider_sync_faults
	! python3 scripts/divider_sync.py --plusargs tests/cases/divider_sync_after_reset.args --models $(MACRO_MODELS) \
	  --work $(CHECKS_DIR)/divider_sync_faults/late > $(CHECKS_DIR)/divider_sync_faults/late.txt
	cat $(CHECKS_DIR)/divider_sync_faults/late.txt
	grep -q "FAIL  div_sync not honoured before the reset release at edge 16" $(CHECKS_DIR)/divider_sync_faults/late.txt
	! python3 scripts/divider_sync.py --patch tests/cases/divider_wrong_slice_phase.patch --models $(MACRO_MODELS) \
	  --work $(CHECKS_DIR)/divider_sync_faults/phase > $(CHECKS_DIR)/divider_sync_faults/phase.txt
	cat $(CHECKS_DIR)/divider_sync_faults/phase.txt
	grep -q "FAIL  edge E0+1 ([0-9]*): slice_clk 1, expected 0" $(CHECKS_DIR)/divider_sync_faults/phase.txt
	! python3 scripts/divider_sync.py --patch tests/cases/divider_sync_in_one_domain_reset.patch \
	  --models $(MACRO_MODELS) --work $(CHECKS_DIR)/divider_sync_faults/one_domain \
	  > $(CHECKS_DIR)/divider_sync_faults/one_domain.txt
	cat $(CHECKS_DIR)/divider_sync_faults/one_domain.txt
	grep -q "FAIL  edge E0+2[2-9] (3[1-9]): slice_clk 0, expected 1" $(CHECKS_DIR)/divider_sync_faults/one_domain.txt

# core_clk to slice_clk skew on every crossing endpoint, per corner, on the views' parasitics of the final database
CROSSING_DB ?= build/flow/final.odb
CROSSING_SPEF ?= build/views/tsp_top_CORNER.spef
CROSSING_DIR = build/crossing_skew
CROSSING_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

crossing-skew:
	mkdir -p $(CROSSING_DIR)
	rm -f $(CROSSING_DIR)/*_crossings.txt $(CROSSING_DIR)/crossing_skew.txt
	status=0; for corner in slow typical fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(CROSSING_DB) CLOCK_SPEF=$(CROSSING_SPEF) CLOCK_REPORTS=$(CROSSING_DIR) \
	    $(CROSSING_OPENROAD) -log $(CROSSING_DIR)/$$corner.log scripts/clock_report.tcl > /dev/null; \
	  grep -q "^crossing skew at $$corner: PASS" $(CROSSING_DIR)/$$corner.log || status=1; \
	  sed -n '/ -> /p' $(CROSSING_DIR)/$${corner}_crossings.txt >> $(CROSSING_DIR)/crossing_skew.txt || status=1; \
	  echo >> $(CROSSING_DIR)/crossing_skew.txt; \
	done; \
	cat $(CROSSING_DIR)/crossing_skew.txt; \
	if [ $$status = 0 ]; then echo "CROSSING SKEW PASS"; else echo "CROSSING SKEW FAIL"; fi; \
	exit $$status

# the check must fail on the final database with a chain of delay cells ahead of one slice_clk leaf, which
# puts several hundred ps of skew on the crossings through its registers. The SPEF has no parasitics for the
# chain's nets, which are taken as ideal wires.
crossing-skew-faults:
	mkdir -p $(CROSSING_DIR)/faults
	FAULT_INPUT=$(CROSSING_DB) FAULT_OUTPUT=$(CROSSING_DIR)/faults/delayed_leaf.odb \
	  $(CROSSING_OPENROAD) -log $(CROSSING_DIR)/faults/delayed_leaf.log tests/cases/clock_faults.tcl
	CLOCK_CORNER=slow CLOCK_DB=$(CROSSING_DIR)/faults/delayed_leaf.odb CLOCK_SPEF=$(CROSSING_SPEF) \
	  CLOCK_REPORTS=$(CROSSING_DIR)/faults \
	  $(CROSSING_OPENROAD) -log $(CROSSING_DIR)/faults/slow.log scripts/clock_report.tcl > /dev/null || true
	grep "^crossing skew at slow" $(CROSSING_DIR)/faults/slow.log
	grep -q "^crossing skew at slow: FAIL" $(CROSSING_DIR)/faults/slow.log
	grep -qE "^slow +(core_clk|slice_clk) +-> +(core_clk|slice_clk) +(setup|hold) +-?([5-9][0-9]{2}|[0-9]{4,})\." \
	  $(CROSSING_DIR)/faults/slow_crossings.txt

# the bench's peak run must fail on RTL whose output queue grants three read credits in place of four
peak-faults:
	rm -rf $(CHECKS_DIR)/peak_faults
	mkdir -p $(CHECKS_DIR)/peak_faults/rtl
	cp rtl/*.sv $(CHECKS_DIR)/peak_faults/rtl/
	patch -d $(CHECKS_DIR)/peak_faults -p1 < tests/cases/peak_three_read_credits.patch
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [f.replace("rtl/", sys.argv[1] + "/rtl/", 1) for f in d["files"]]; \
	  d["bench"]["plusargs"] = ["+test=peak +seed=12"]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(CHECKS_DIR)/peak_faults
	! signoff run signoff/tsp.toml -D design=$(CHECKS_DIR)/peak_faults/design.json --only bench -j 1 \
	  --out $(CHECKS_DIR)/peak_faults/signoff > $(CHECKS_DIR)/peak_faults/result.txt
	cat $(CHECKS_DIR)/peak_faults/result.txt
	grep -q "BENCH FAIL: test peak cycle [0-9]*: peak: eng_row_valid low" $(CHECKS_DIR)/peak_faults/result.txt
