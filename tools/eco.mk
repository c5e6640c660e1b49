# ==============================================================================
# eco.mk    Sweep-stop ECO on the final layout of release 1.1
# ==============================================================================

STOP         := build/sweep_stop
STOP_SRC     := $(STOP)/src
STOP_PATCHES := eco/sweep_stop/rtl.patch eco/sweep_stop/bench.patch
STOP_SCRIPT  := eco/sweep_stop/eco.tcl

# The ECO starts from the final database of release 1.1, after its own
# timing repair.
STOP_BASE    := $(FLOW)/final/xre

# ------------------------------------------------------------------------------
# Patched copy of the RTL, bench and model
# ------------------------------------------------------------------------------

$(STOP)/hash/src.sha: $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.sv) design.json $(STOP_PATCHES) FORCE
	$(content_hash)

# design.json of the copy names the patched files.
$(STOP_SRC)/design.json: $(STOP)/hash/src.sha
	rm -rf $(STOP_SRC) && mkdir -p $(STOP_SRC)
	cp -r rtl tb model $(STOP_SRC)/
	patch -d $(STOP_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < eco/sweep_stop/rtl.patch
	patch -d $(STOP_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < eco/sweep_stop/bench.patch
	python3 -c 'import json, sys; \
	    d = json.load(open("design.json")); root = sys.argv[1]; \
	    d["files"] = [root + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	    d["model"] = root + "/" + d["model"]; \
	    json.dump(d, open(root + "/design.json", "w"), indent=2)' $(STOP_SRC)

STOP_RTL = $(addprefix $(STOP_SRC)/,$(RTL))

.PHONY: stop-src
stop-src: $(STOP_SRC)/design.json

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, the netlist that equivalence compares against
# ------------------------------------------------------------------------------

$(STOP)/hash/synth.sha: $(STOP)/hash/src.sha tools/synth.tcl $(SDC_ALL) FORCE
	$(content_hash)

$(STOP)/synth/xre.v: $(STOP)/hash/synth.sha $(STOP_SRC)/design.json
	@mkdir -p $(@D) $(STOP)/logs
	printf '%s\n' $(STOP_RTL) > $(STOP)/synth/files.f
	rm -rf $(STOP)/synth/stages
	$(RUN) $(SYNTHESIS) tools/synth.tcl $(STOP)/synth $(STOP)/synth/files.f $(SDC) \
	    > $(STOP)/logs/synth.log 2>&1 || (tail -20 $(STOP)/logs/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(STOP)/logs/synth.log

.PHONY: stop-synth
stop-synth: $(STOP)/synth/xre.v

# ------------------------------------------------------------------------------
# Functional change on the routed database
# ------------------------------------------------------------------------------

$(STOP)/hash/change.sha: $(STOP_BASE).def $(STOP_SCRIPT) flow/config.tcl flow/settings.tcl flow/padding.tcl \
    flow/clock_trunks.tcl $(FLOW_TRUNK_LAYERS) $(SDC_ALL) FORCE
	$(content_hash)

$(STOP)/change/xre.def: $(STOP)/hash/change.sha
	@mkdir -p $(@D) $(STOP)/logs
	FLOW_IN=$(STOP_BASE) FLOW_OUT=$(STOP)/change/xre FLOW_SDC=$(SDC) \
	    $(LAYOUT_RUN) $(STOP_SCRIPT) > $(STOP)/logs/change.log 2>&1 \
	    || (tail -20 $(STOP)/logs/change.log; exit 1)

# ------------------------------------------------------------------------------
# Timing repair of the changed layout, as in the block's own ECO stage
# ------------------------------------------------------------------------------

# With nothing to repair, the stage copies its input with the input's
# dates, so its result is touched to stand after the stage's hash.

$(STOP)/hash/repair.sha: $(STOP)/change/xre.def flow/eco.tcl flow/extract.tcl flow/clock_trunks.tcl \
    flow/padding.tcl flow/config.tcl flow/settings.tcl $(FLOW_TRUNK_LAYERS) $(SDC_ALL) FORCE
	$(content_hash)

$(STOP)/repair/xre.def: $(STOP)/hash/repair.sha
	@mkdir -p $(@D) $(STOP)/logs
	FLOW_IN=$(STOP)/change/xre FLOW_OUT=$(STOP)/repair/routed FLOW_SDC=$(SDC) \
	    $(EXTRACT_RUN) > $(STOP)/logs/repair_extract.log 2>&1 || (tail -20 $(STOP)/logs/repair_extract.log; exit 1)
	FLOW_IN=$(STOP)/change/xre FLOW_SPEF=$(STOP)/repair/routed.spef FLOW_SDC=$(SDC) FLOW_OUT=$(STOP)/repair/xre \
	    $(LAYOUT_RUN) flow/eco.tcl > $(STOP)/logs/repair.log 2>&1 || (tail -20 $(STOP)/logs/repair.log; exit 1)
	FLOW_IN=$(STOP)/repair/xre FLOW_OUT=$(STOP)/repair/xre FLOW_SDC=$(SDC) \
	    $(EXTRACT_RUN) > $(STOP)/logs/repair_result.log 2>&1 || (tail -20 $(STOP)/logs/repair_result.log; exit 1)
	cat $(STOP)/repair/routed.slack $(STOP)/repair/xre.slack
	touch $@

# ------------------------------------------------------------------------------
# Final layout, views and picture of the ECO
# ------------------------------------------------------------------------------

$(eval $(call final_layout,$(STOP),$(STOP)/repair,$(SDC)))

.PHONY: stop-change stop-repair stop-final stop-views stop-image stop
stop-change: $(STOP)/change/xre.def
stop-repair: $(STOP)/repair/xre.def
stop-final: $(STOP)/final/xre.gds $(STOP)/synth/xre.v

stop-views: $(STOP)/views/xre_slow.lib $(STOP)/views/xre_fast.lib $(STOP)/views/xre.lef
	cp $(STOP)/final/xre.gds $(STOP)/views/xre.gds
	ls $(STOP)/views

# A close-up of the new cells and their nets
$(STOP)/final/xre_eco.png: $(STOP)/final/xre.gds scripts/eco_picture.tcl
	IMAGE_DEF=$(abspath $(STOP)/final/xre.def) IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    timeout 600 $(RUN) openroad -threads 1 -gui -no_init scripts/eco_picture.tcl \
	    > $(STOP)/logs/image_eco.log 2>&1 || (tail -20 $(STOP)/logs/image_eco.log; exit 1)
	grep wrote $(STOP)/logs/image_eco.log

stop-image: $(STOP)/final/xre_routed.png $(STOP)/final/xre_eco.png

stop: stop-final stop-views stop-image

# Lock, design and bench of the ECO configuration on the patched copy
.PHONY: stop-src-function
stop-src-function: $(STOP_SRC)/design.json
	signoff run signoff/xre_sweep_stop.toml --only lock,design,bench --out build/ci/signoff_stop
