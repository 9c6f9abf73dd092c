# Murphi models of the write retry protocol, checked with rumur

SHELL := /bin/bash

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= ../build/model

# Runs that must finish without an error
CHECKS := messages messages_eco pipeline pipeline_liveness pipeline_eco

messages_MODEL := retry_messages.m
messages_SET :=

messages_eco_MODEL := retry_messages.m
messages_eco_SET := START_BACK=2 STALL_AT=3 RETRY_LIMIT=2

pipeline_MODEL := retry_pipeline.m
pipeline_SET :=

# The liveness proof of rumur is slow, so it runs on a smaller history.
pipeline_liveness_MODEL := retry_pipeline.m
pipeline_liveness_SET := SLOTS=8 STALL_AT=3 CHECK_LIVENESS=1 COLLISIONS=0

pipeline_eco_MODEL := retry_pipeline.m
pipeline_eco_SET := START_BACK=2 STALL_AT=6 RETRY_LIMIT=2

# Runs of rejected rules that must still find their counterexample
COUNTEREXAMPLES := messages_replay_marks messages_stall_late messages_eco_resent \
  messages_eco_full_history pipeline_replay_marks pipeline_gen_at_queue pipeline_retire_newest \
  pipeline_eco_start_only pipeline_eco_retired_span pipeline_eco_failing_slot

messages_replay_marks_MODEL := retry_messages.m
messages_replay_marks_SET := MARK_EVERY_BURST=0
messages_replay_marks_EXPECT := PHY paired a write command with another burst's data

messages_stall_late_MODEL := retry_messages.m
messages_stall_late_SET := STALL_AT=5
messages_stall_late_EXPECT := burst arrives with no free slot

messages_eco_resent_MODEL := retry_messages.m
messages_eco_resent_SET := START_BACK=2 RESENT_COUNTS=0 STALL_AT=3
messages_eco_resent_EXPECT := quiet channel leaves every burst in the DRAM

messages_eco_full_history_MODEL := retry_messages.m
messages_eco_full_history_SET := START_BACK=2 CHECK_RESENT=0
messages_eco_full_history_EXPECT := stall falls once the controller stops and EDC stops failing

pipeline_replay_marks_MODEL := retry_pipeline.m
pipeline_replay_marks_SET := MARK_EVERY_BURST=0
pipeline_replay_marks_EXPECT := no burst and no mark when a burst is due at the PHY

pipeline_gen_at_queue_MODEL := retry_pipeline.m
pipeline_gen_at_queue_SET := GEN_AT_QUEUE=1
pipeline_gen_at_queue_EXPECT := result counted or discarded against its transmission

pipeline_retire_newest_MODEL := retry_pipeline.m
pipeline_retire_newest_SET := RETIRE_INCLUDES_WRITE=1
pipeline_retire_newest_EXPECT := first replayed burst later than the retry loop

pipeline_eco_start_only_MODEL := retry_pipeline.m
pipeline_eco_start_only_SET := START_BACK=2 RESENT_BY_SLOT=0 STALL_AT=6
pipeline_eco_start_only_EXPECT := result counted or discarded against its transmission

pipeline_eco_retired_span_MODEL := retry_pipeline.m
pipeline_eco_retired_span_SET := START_BACK=2 RESENT_SPAN=0 STALL_AT=6
pipeline_eco_retired_span_EXPECT := EDC result for a slot with no check due

pipeline_eco_failing_slot_MODEL := retry_pipeline.m
pipeline_eco_failing_slot_SET := START_BACK=2 START_FROM_OLDEST=0 STALL_AT=6 RETRY_LIMIT=2
pipeline_eco_failing_slot_EXPECT := read of undefined value in ram

.PHONY: all check counterexamples clean
.SECONDEXPANSION:
.SECONDARY:

all: check

check: $(CHECKS:%=$(BUILD)/%.pass)
	@cat $^

counterexamples: $(COUNTEREXAMPLES:%=$(BUILD)/%.found)
	@cat $^

$(BUILD):
	mkdir -p $@

# model with its constants overridden, each override checked to have matched
$(BUILD)/%.m: $$($$*_MODEL) Makefile | $(BUILD)
	cp $< $@.tmp
	for setting in $($*_SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "$*: no constant $$name"; exit 1; }; \
	done
	mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run past the time limit fails, and the model must then be cut down.
$(BUILD)/%.log: $(BUILD)/%.verifier
	set +e; \
	start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1; \
	status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $@.tmp; \
	mv $@.tmp $@; \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(TIME_LIMIT) s, cut the model down"; fi

$(BUILD)/%.pass: $(BUILD)/%.log
	@grep -q "^exit 0 after" $< && grep -q "No error found" $< \
	  || { grep -A3 "error trace for\|violated\|not hit" $< | head -20; echo "$*: FAIL, see $<"; exit 1; }
	@echo "$*: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $<)" > $@

$(BUILD)/%.found: $(BUILD)/%.log
	@grep -q "^exit 1 after" $< && grep -qF "$($*_EXPECT)" $< \
	  || { echo "$*: FAIL, counterexample \"$($*_EXPECT)\" not found, see $<"; exit 1; }
	@echo "$*: counterexample found, $($*_EXPECT)" > $@

clean:
	rm -rf $(BUILD)
