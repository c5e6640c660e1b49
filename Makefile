# ==============================================================================
# Makefile    Build of the xre block from its committed sources
# ==============================================================================

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

FLOW     := build/flow
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC      := constraints/func.sdc
SDC_ALL  := $(wildcard constraints/*.sdc)

include tools/flow.mk
-include tools/sim.mk
include scripts/checks.mk

.PHONY: all
all: final views image

.PHONY: clean
clean:
	rm -rf $(FLOW)

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	scripts/ci.sh

# ------------------------------------------------------------------------------
# Bank forwarding proof
# ------------------------------------------------------------------------------

.PHONY: formal
formal:
	$(MAKE) -C formal prove broken
