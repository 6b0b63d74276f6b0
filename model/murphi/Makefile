# ============================================================================
# Makefile
# Murphi protocol models, built with rumur
# ============================================================================

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SOURCE      := $(ROOT)/model/murphi
MODEL_BUILD ?= $(ROOT)/build/model

RUMUR       ?= rumur
CC          ?= cc
THREADS     ?= 4
TIME_LIMIT  ?= 1800

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering
CFLAGS      := -std=c11 -O2 -mcx16
LDLIBS      := -lpthread

# ----------------------------------------------------------------------------
# Runs: name, source, constant overrides
# ----------------------------------------------------------------------------

PASS_RUNS   := messages messages_apb_reset bank_pipeline bank_pipeline_revb
FAIL_RUNS   := messages_chosen_entry_matches messages_drain_skips_inbox \
               messages_early_descriptor_ack bank_pipeline_one_bypass \
               messages_flush_wait_skipped messages_extra_credit

messages_SOURCE                       := sfb_messages.m
messages_SET                          :=
messages_apb_reset_SOURCE             := sfb_messages.m
messages_apb_reset_SET                := APB_RESETS=1 ADDRESSES=1 WAYS=2 QUEUE_DEPTH=2
messages_chosen_entry_matches_SOURCE  := sfb_messages.m
messages_chosen_entry_matches_SET     := CHOSEN_ENTRY_MATCHES=true
messages_drain_skips_inbox_SOURCE     := sfb_messages.m
messages_drain_skips_inbox_SET        := DRAIN_SKIPS_INBOX=true
messages_early_descriptor_ack_SOURCE  := sfb_messages.m
messages_early_descriptor_ack_SET     := EARLY_DESCRIPTOR_ACK=true APB_RESETS=1 ADDRESSES=1
bank_pipeline_SOURCE                  := sfb_bank_pipeline.m
bank_pipeline_SET                     :=
bank_pipeline_revb_SOURCE             := sfb_bank_pipeline.m
bank_pipeline_revb_SET                := COUNT_HALVING=true MASKS=1
bank_pipeline_one_bypass_SOURCE       := sfb_bank_pipeline.m
bank_pipeline_one_bypass_SET          := ONE_BYPASS_ENTRY=true
messages_flush_wait_skipped_SOURCE    := sfb_messages.m
messages_flush_wait_skipped_SET       := FLUSH_WAIT_SKIPPED=true
messages_extra_credit_SOURCE          := sfb_messages.m
messages_extra_credit_SET             := EXTRA_CREDIT=true

# Text that the failing runs must report, so that a build fault never counts
# as the expected counterexample.
messages_chosen_entry_matches_EXPECT  := invariant "no lost or invented bit" failed
messages_drain_skips_inbox_EXPECT     := flush done before every accepted bit reached the L2
messages_early_descriptor_ack_EXPECT  := line cached under the old descriptor written under the new one
bank_pipeline_one_bypass_EXPECT       := tag macro read and written at one set in one edge
messages_flush_wait_skipped_EXPECT    := flush done before every accepted bit reached the L2
messages_extra_credit_EXPECT          := line arrived at a full receive buffer

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all model pass counterexamples clean $(PASS_RUNS) $(FAIL_RUNS)

all model: pass counterexamples

pass: $(PASS_RUNS)

counterexamples: $(FAIL_RUNS)

$(MODEL_BUILD)/%.m: FORCE | $(MODEL_BUILD)
	cp $(SOURCE)/$($*_SOURCE) $@.tmp
	for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -Eq "^  $$name +: " $@.tmp || { echo "unknown constant $$name"; exit 1; }; \
	  sed -i -E "s/^(  $$name +: )[a-z0-9]+;/\1$$value;/" $@.tmp; \
	done
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(PASS_RUNS): %: $(MODEL_BUILD)/%.verifier
	@echo "model $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	echo "seconds $$(( $$(date +%s) - start ))" >> $(MODEL_BUILD)/$*.log; \
	grep -E "^[[:space:]]+[0-9]+ states|^seconds" $(MODEL_BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "FAIL $* (exit $$status, log $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "PASS $*"

$(FAIL_RUNS): %: $(MODEL_BUILD)/%.verifier
	@echo "model $* (counterexample expected)"
	@timeout $(TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -qF '$($*_EXPECT)' $(MODEL_BUILD)/$*.log; then \
	  echo "PASS $* (found: $($*_EXPECT))"; \
	else \
	  echo "FAIL $* (exit $$status, expected: $($*_EXPECT))"; exit 1; \
	fi

$(MODEL_BUILD):
	mkdir -p $@

FORCE:

.SECONDARY:

clean:
	rm -rf $(MODEL_BUILD)
