RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD := ../build/proto

.PHONY: all messages pipeline bundling counterexamples clean
.SECONDARY:

all: messages pipeline bundling

messages: $(BUILD)/tsp_messages
	$(call expect_pass,tsp_messages)

pipeline: $(BUILD)/tsp_probe_pipeline
	$(call expect_pass,tsp_probe_pipeline)

bundling: $(BUILD)/tsp_probe_pipeline_bundling
	$(call expect_pass,tsp_probe_pipeline_bundling)

# each variant switches a rule off and must give its counterexample
counterexamples: $(BUILD)/tsp_messages_old_rule $(BUILD)/tsp_messages_withhold_all \
		$(BUILD)/tsp_messages_held_answers $(BUILD)/tsp_probe_pipeline_no_lookahead \
		$(BUILD)/tsp_probe_pipeline_bundling_old_rule
	$(call expect_fail,tsp_messages_old_rule,row older than its probe)
	$(call expect_fail,tsp_messages_withhold_all,every row delivered)
	$(call expect_fail,tsp_messages_held_answers,second answer for one probe)
	$(call expect_fail,tsp_probe_pipeline_no_lookahead,push register overwritten)
	$(call expect_fail,tsp_probe_pipeline_bundling_old_rule,every ack processed)

define expect_pass
	$(BUILD)/$(1) > $(BUILD)/$(1).log; status=$$?; \
	tail -n 3 $(BUILD)/$(1).log; \
	test $$status -eq 0 && grep -q "No error found" $(BUILD)/$(1).log
endef

define expect_fail
	$(BUILD)/$(1) > $(BUILD)/$(1).log; status=$$?; \
	grep -E "failed|violated" $(BUILD)/$(1).log; \
	test $$status -ne 0 && grep -q "$(2)" $(BUILD)/$(1).log
endef

$(BUILD)/tsp_messages_old_rule.m: tsp_messages.m | $(BUILD)
	sed -e 's/^  WITHHOLD_AFTER_DIRTY : true;/  WITHHOLD_AFTER_DIRTY : false;/' \
	    -e 's/^  DATA_LANE_FIRST : true;/  DATA_LANE_FIRST : false;/' \
	    -e 's/^  RESET_BUDGET : 1;/  RESET_BUDGET : 0;/' $< > $@
	grep -q "DATA_LANE_FIRST : false" $@

$(BUILD)/tsp_messages_withhold_all.m: tsp_messages.m | $(BUILD)
	sed -e 's/^  WITHHOLD_EARLIER_ANSWERS : false;/  WITHHOLD_EARLIER_ANSWERS : true;/' \
	    -e 's/^  RESET_BUDGET : 1;/  RESET_BUDGET : 0;/' $< > $@
	grep -q "WITHHOLD_EARLIER_ANSWERS : true" $@

$(BUILD)/tsp_messages_held_answers.m: tsp_messages.m | $(BUILD)
	sed -e 's/^  PARTNER_DROPS_AT_RESET : true;/  PARTNER_DROPS_AT_RESET : false;/' $< > $@
	grep -q "PARTNER_DROPS_AT_RESET : false" $@

$(BUILD)/tsp_probe_pipeline_no_lookahead.m: tsp_probe_pipeline.m | $(BUILD)
	sed -e 's/^  READ_LOOKAHEAD : true;/  READ_LOOKAHEAD : false;/' $< > $@
	grep -q "READ_LOOKAHEAD : false" $@

$(BUILD)/tsp_probe_pipeline_bundling.m: tsp_probe_pipeline.m | $(BUILD)
	sed -e 's/^  BUNDLING_PARTNER : false;/  BUNDLING_PARTNER : true;/' $< > $@
	grep -q "BUNDLING_PARTNER : true" $@

$(BUILD)/tsp_probe_pipeline_bundling_old_rule.m: tsp_probe_pipeline.m | $(BUILD)
	sed -e 's/^  BUNDLING_PARTNER : false;/  BUNDLING_PARTNER : true;/' \
	    -e 's/^  DATA_READY_RULE : HELD_RULE;/  DATA_READY_RULE : ROOM_RULE;/' \
	    -e 's/^  FLUSH_BUDGET : 1;/  FLUSH_BUDGET : 0;/' $< > $@
	grep -q "BUNDLING_PARTNER : true" $@
	grep -q "DATA_READY_RULE : ROOM_RULE" $@

# one thread gives the shortest trace for a counterexample
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads 1 --output $@ $<

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(BUILD)/tsp_*
