# ============================================================================
# Makefile
# Build, check and sign-off targets
# ============================================================================

SHELL        := /bin/bash
PARTITION    := sfb_partition
TOP          := sfb_top
BUILD        := build
THREADS      ?= 8

.PHONY: check model signoff views clean

# ============================================================================
# Landing checks
# ============================================================================

check:
	scripts/run_checks.sh

# ============================================================================
# Protocol models, outside CI
# ============================================================================

model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/model

-include flow/flow.mk
