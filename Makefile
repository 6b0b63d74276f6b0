# ============================================================================
# Makefile
# Build, check and sign-off targets
# ============================================================================

SHELL        := /bin/bash
PARTITION    := sfb_partition
TOP          := sfb_top
BUILD        := build
THREADS      ?= 8

.PHONY: check model signoff views release

# ============================================================================
# Landing checks
# ============================================================================

check:
	scripts/run_checks.sh

# ============================================================================
# Protocol models, outside CI
# ============================================================================

model:
	$(MAKE) -C model/murphi MODEL_BUILD=$(abspath $(BUILD))/model

-include flow/flow.mk
-include eco/eco.mk

# ============================================================================
# Hand-off views and full sign-off, outside CI
# ============================================================================

SIGNOFF_JOBS ?= 12
LEVELS       := $(PARTITION) $(TOP) $(PARTITION)_revb $(TOP)_revb

views:
	$(MAKE) handoff handoff-revb PARTITION_VIEWS=final THREADS=$(THREADS)

# Every level of both revisions from its sources to GDS, revision B by its
# ECO on revision A's final partition, then the sign-off command at each
# level and the project's own checks. The flow's stages record the misses
# of their closing checks and go on (FLOW_MISSES=record,
# flow/scripts/flow_miss.tcl), so that each level reaches the sign-off
# command with them; a stage that stops with an error stops the target.
# Both partitions are signed off while the top is built, one after the
# other in the background on SIGNOFF_SIDE_JOBS cores beside the flow's
# THREADS; the two tops follow one after the other, so that no two runs
# write runs/signoff.csv at once. All of them run whatever the others gave.
# The target fails on any level short of SIGNOFF PASS and on any recorded
# miss, which it lists at its end. A passing level writes its figures to
# runs/signoff.csv.
SIGNOFF_SIDE_JOBS ?= 6

# One level's sign-off run with --record on $(2) cores; prints the verdict
# and fails unless it is SIGNOFF PASS.
signoff_level = signoff run signoff/$(1).toml -j $(2) --record > $(BUILD)/signoff/$(1).log 2>&1; \
  echo "$(1): $$(tail -n 1 $(BUILD)/signoff/$(1).log)"; \
  tail -n 1 $(BUILD)/signoff/$(1).log | grep -q "SIGNOFF PASS"

signoff:
	$(MAKE) views-partition partition-reports THREADS=$(THREADS) FLOW_MISSES=record
	$(MAKE) eco-partition-revb views-partition-revb PARTITION_VIEWS=final THREADS=$(THREADS) FLOW_MISSES=record
	mkdir -p $(BUILD)/signoff
	status=0; \
	{ side=0; \
	  $(call signoff_level,$(PARTITION),$(SIGNOFF_SIDE_JOBS)) || side=1; \
	  $(call signoff_level,$(PARTITION)_revb,$(SIGNOFF_SIDE_JOBS)) || side=1; \
	  exit $$side; } & partitions=$$!; \
	$(MAKE) eco-top cts-top synth-top-revb final-top-revb PARTITION_VIEWS=final THREADS=$(THREADS) \
	  FLOW_MISSES=record || status=1; \
	wait $$partitions || status=1; \
	$(call signoff_level,$(TOP),$(SIGNOFF_JOBS)) || status=1; \
	$(call signoff_level,$(TOP)_revb,$(SIGNOFF_JOBS)) || status=1; \
	$(MAKE) own-checks OWN_CHECKS="xcheck probes scan timing layout eco" || status=1; \
	$(MAKE) --no-print-directory flow-misses || status=1; \
	exit $$status

# Every miss that the flow's stages recorded (flow/scripts/flow_miss.tcl),
# each with its stage's file; fails on any.
.PHONY: flow-misses

flow-misses:
	@found=0; \
	for file in $(BUILD)/*/misses/*.txt; do \
	  [ -s "$$file" ] || continue; found=1; sed "s|^|$$file: |" "$$file"; \
	done; \
	if [ $$found = 1 ]; then echo "flow-misses: the stages above recorded misses"; exit 1; fi; \
	echo "flow-misses: no miss recorded"

# The release bars at every level, on the databases that make signoff
# left. The command wants a checkout without changes, so commit the
# records first.
release:
	mkdir -p $(BUILD)/signoff
	status=0; \
	for design in $(LEVELS); do \
	  signoff run signoff/$$design.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/$${design}_release \
	    > $(BUILD)/signoff/$${design}_release.log 2>&1; \
	  echo "$$design: $$(tail -n 1 $(BUILD)/signoff/$${design}_release.log)"; \
	  tail -n 1 $(BUILD)/signoff/$${design}_release.log | grep -q "SIGNOFF PASS" || status=1; \
	done; \
	exit $$status
