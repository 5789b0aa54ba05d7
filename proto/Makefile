RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
# the seen set is allocated for about seven million states up front, and the verifier may not grow past 3 GB
CAPACITY ?= 268435456
MEMORY_KB ?= 3145728
BUILD := ../build/proto

.PHONY: all messages pipeline stale bundling counterexamples clean
.SECONDARY:

all: messages pipeline stale bundling

messages: $(BUILD)/tsp_messages
	$(call expect_pass,tsp_messages)

pipeline: $(BUILD)/tsp_probe_pipeline
	$(call expect_pass,tsp_probe_pipeline)

stale: $(BUILD)/tsp_probe_pipeline_stale
	$(call expect_pass,tsp_probe_pipeline_stale)

bundling: $(BUILD)/tsp_probe_pipeline_bundling
	$(call expect_pass,tsp_probe_pipeline_bundling)

# each variant switches a rule off and must give its counterexample
counterexamples: $(BUILD)/tsp_messages_old_rule $(BUILD)/tsp_messages_withhold_all \
		$(BUILD)/tsp_messages_held_answers $(BUILD)/tsp_probe_pipeline_no_hold \
		$(BUILD)/tsp_probe_pipeline_no_owner_check $(BUILD)/tsp_probe_pipeline_double_reserve \
		$(BUILD)/tsp_probe_pipeline_no_ack_reserve $(BUILD)/tsp_probe_pipeline_bundling_old_rule \
		$(BUILD)/tsp_probe_pipeline_pass_not_empty
	$(call expect_fail,tsp_messages_old_rule,row older than its probe)
	$(call expect_fail,tsp_messages_withhold_all,every row delivered)
	$(call expect_fail,tsp_messages_held_answers,second answer for one probe)
	$(call expect_fail,tsp_probe_pipeline_no_hold,push stage overwritten)
	$(call expect_fail,tsp_probe_pipeline_no_owner_check,write beat 1 with another answer's data)
	$(call expect_fail,tsp_probe_pipeline_double_reserve,drained port keeps refusing a transfer)
	$(call expect_fail,tsp_probe_pipeline_no_ack_reserve,answer queue overflow)
	$(call expect_fail,tsp_probe_pipeline_bundling_old_rule,every answer processed)
	$(call expect_fail,tsp_probe_pipeline_pass_not_empty,write beat 1 ahead of its write beat 0)

define expect_pass
	ulimit -v $(MEMORY_KB); $(BUILD)/$(1) > $(BUILD)/$(1).log; status=$$?; \
	tail -n 3 $(BUILD)/$(1).log; \
	test $$status -eq 0 && grep -q "No error found" $(BUILD)/$(1).log
endef

define expect_fail
	ulimit -v $(MEMORY_KB); $(BUILD)/$(1) > $(BUILD)/$(1).log; status=$$?; \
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

# five entries, one stale dirty answer and one slice reset
STALE_SIZES := -e 's/^  ENTRY_COUNT : 6;/  ENTRY_COUNT : 5;/' \
	-e 's/^  STALE_BUDGET : 0;/  STALE_BUDGET : 1;/' \
	-e 's/^  FLUSH_BUDGET : 0;/  FLUSH_BUDGET : 1;/'

$(BUILD)/tsp_probe_pipeline_stale.m: tsp_probe_pipeline.m | $(BUILD)
	sed $(STALE_SIZES) $< > $@
	grep -q "STALE_BUDGET : 1" $@

$(BUILD)/tsp_probe_pipeline_bundling.m: tsp_probe_pipeline.m | $(BUILD)
	sed -e 's/^  ENTRY_COUNT : 6;/  ENTRY_COUNT : 5;/' \
	    -e 's/^  BUNDLING_PARTNER : false;/  BUNDLING_PARTNER : true;/' $< > $@
	grep -q "BUNDLING_PARTNER : true" $@

$(BUILD)/tsp_probe_pipeline_no_hold.m: tsp_probe_pipeline.m | $(BUILD)
	sed -e 's/^  READ_HOLD : true;/  READ_HOLD : false;/' $< > $@
	grep -q "READ_HOLD : false" $@

$(BUILD)/tsp_probe_pipeline_no_owner_check.m: tsp_probe_pipeline.m | $(BUILD)
	sed $(STALE_SIZES) -e 's/^  OWNER_CHECK : true;/  OWNER_CHECK : false;/' $< > $@
	grep -q "OWNER_CHECK : false" $@

$(BUILD)/tsp_probe_pipeline_double_reserve.m: tsp_probe_pipeline.m | $(BUILD)
	sed -e 's/^  SINGLE_RESERVE : true;/  SINGLE_RESERVE : false;/' $< > $@
	grep -q "SINGLE_RESERVE : false" $@

$(BUILD)/tsp_probe_pipeline_no_ack_reserve.m: tsp_probe_pipeline.m | $(BUILD)
	sed -e 's/^  ACK_RESERVE : true;/  ACK_RESERVE : false;/' $< > $@
	grep -q "ACK_RESERVE : false" $@

$(BUILD)/tsp_probe_pipeline_bundling_old_rule.m: tsp_probe_pipeline.m | $(BUILD)
	sed -e 's/^  ENTRY_COUNT : 6;/  ENTRY_COUNT : 5;/' \
	    -e 's/^  BUNDLING_PARTNER : false;/  BUNDLING_PARTNER : true;/' \
	    -e 's/^  DATA_READY_RULE : HELD_RULE;/  DATA_READY_RULE : ROOM_RULE;/' \
	    -e 's/^  DATA_ROOM : 1;/  DATA_ROOM : 3;/' $< > $@
	grep -q "BUNDLING_PARTNER : true" $@
	grep -q "DATA_ROOM : 3" $@

$(BUILD)/tsp_probe_pipeline_pass_not_empty.m: tsp_probe_pipeline.m | $(BUILD)
	sed -e 's/^  PASS_EMPTY_ONLY : true;/  PASS_EMPTY_ONLY : false;/' $< > $@
	grep -q "PASS_EMPTY_ONLY : false" $@

# one thread gives the shortest trace for a counterexample
VARIANT_THREADS := 1
$(BUILD)/tsp_probe_pipeline_stale.c $(BUILD)/tsp_probe_pipeline_bundling.c: VARIANT_THREADS := $(THREADS)

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(VARIANT_THREADS) --set-capacity $(CAPACITY) --output $@ $<

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --set-capacity $(CAPACITY) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(BUILD)/tsp_*
