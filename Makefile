# ==============================================================================
# Makefile    Build of the xre block from its committed sources
# ==============================================================================

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

FLOW     := build/flow
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC      := constraints/func.sdc
SDC_ALL  := $(wildcard constraints/*.sdc)

# The layout that the own checks read: the block's, or the ECO's
FINAL_DIR     ?= $(FLOW)/final
FLOORPLAN_DEF ?= $(FLOW)/place_detail/xre.def
CHECK_LOGS    ?= $(FLOW)/logs

# The builds of the current products. The makefiles of earlier releases
# and of their ECOs stay in tools/ and run at their release commits.
include tools/flow.mk
include tools/fixes.mk
-include tools/sim.mk
include scripts/checks.mk

.PHONY: all
all: rel15 rel31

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
# Bank forwarding and sweep-stop proofs, each with its failing copy
# ------------------------------------------------------------------------------

.PHONY: formal
formal:
	$(MAKE) -C formal prove broken stop stop-broken ctrl ctrl-broken
