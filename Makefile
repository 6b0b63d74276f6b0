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
# level and the project's own checks. All of them run whatever the others
# gave, and anything short of SIGNOFF PASS fails. A passing level writes
# its figures to runs/signoff.csv.
signoff:
	$(MAKE) views-partition partition-reports THREADS=$(THREADS)
	$(MAKE) eco-top cts-top PARTITION_VIEWS=final THREADS=$(THREADS)
	$(MAKE) eco-partition-revb views-partition-revb synth-top-revb final-top-revb PARTITION_VIEWS=final THREADS=$(THREADS)
	mkdir -p $(BUILD)/signoff
	status=0; \
	for design in $(LEVELS); do \
	  signoff run signoff/$$design.toml -j $(SIGNOFF_JOBS) --record > $(BUILD)/signoff/$$design.log 2>&1; \
	  echo "$$design: $$(tail -n 1 $(BUILD)/signoff/$$design.log)"; \
	  tail -n 1 $(BUILD)/signoff/$$design.log | grep -q "SIGNOFF PASS" || status=1; \
	done; \
	$(MAKE) own-checks OWN_CHECKS="xcheck probes scan timing layout eco" || status=1; \
	exit $$status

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
