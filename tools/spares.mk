# ==============================================================================
# spares.mk    Build of the spare-cell revision xre_spares
# ==============================================================================

SPARES          ?= build/spares
SPARES_SRC      := $(SPARES)/src
SPARES_SDC      := constraints/func.sdc
SPARES_SETTINGS := flow/spares.tcl
SPARES_PERIOD   := 0.909

# ------------------------------------------------------------------------------
# Patched copy: the release 1.2 function at 909 ps
# ------------------------------------------------------------------------------

$(SPARES)/hash/src.sha: $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.sv) design.json $(STOP_PATCHES) FORCE
	$(content_hash)

$(SPARES_SRC)/design.json: $(SPARES)/hash/src.sha
	rm -rf $(SPARES_SRC) && mkdir -p $(SPARES_SRC)
	cp -r rtl tb model $(SPARES_SRC)/
	patch -d $(SPARES_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < eco/sweep_stop/rtl.patch
	patch -d $(SPARES_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < eco/sweep_stop/bench.patch
	python3 -c 'import json, sys; \
	    d = json.load(open("design.json")); root, period, sdc = sys.argv[1:4]; \
	    d["files"] = [root + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	    d["model"] = root + "/" + d["model"]; \
	    clk = [c for c in d["clocks"] if c["port"] == "clk"][0]; \
	    clk["period_ns"] = clk["target_ns"] = float(period); \
	    d["flow"]["sdc"] = [sdc]; \
	    json.dump(d, open(root + "/design.json", "w"), indent=2)' $(SPARES_SRC) $(SPARES_PERIOD) $(SPARES_SDC)

SPARES_RTL = $(addprefix $(SPARES_SRC)/,$(RTL))

.PHONY: spares-src
spares-src: $(SPARES_SRC)/design.json

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(SPARES)/hash/synth.sha: $(SPARES)/hash/src.sha tools/synth.tcl $(SDC_ALL) FORCE
	$(content_hash)

$(SPARES)/synth/xre.v: $(SPARES)/hash/synth.sha $(SPARES_SRC)/design.json
	@mkdir -p $(@D) $(SPARES)/logs
	printf '%s\n' $(SPARES_RTL) > $(SPARES)/synth/files.f
	rm -rf $(SPARES)/synth/stages
	$(RUN) $(SYNTHESIS) tools/synth.tcl $(SPARES)/synth $(SPARES)/synth/files.f $(SPARES_SDC) \
	    > $(SPARES)/logs/synth.log 2>&1 || (tail -20 $(SPARES)/logs/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(SPARES)/logs/synth.log

.PHONY: spares-synth
spares-synth: $(SPARES)/synth/xre.v

# ------------------------------------------------------------------------------
# Layout, final layout and views
# ------------------------------------------------------------------------------

$(eval $(call layout_flow,$(SPARES),$(SPARES)/synth/xre.v,$(SPARES_SDC),$(SPARES_SETTINGS)))
# A second hold round on the routed ECO: the incremental route of the first
# moves wires that it did not have to, and ends can drop under the margin.
$(SPARES)/hash/eco_hold.sha: $(SPARES)/eco/xre.def flow/eco.tcl flow/extract.tcl flow/clock_trunks.tcl \
    flow/padding.tcl flow/config.tcl flow/settings.tcl $(SPARES_SETTINGS) $(FLOW_TRUNK_LAYERS) $(SDC_ALL) FORCE
	$(content_hash)

$(SPARES)/eco_hold/xre.def: $(SPARES)/hash/eco_hold.sha
	@mkdir -p $(@D) $(SPARES)/logs
	FLOW_IN=$(SPARES)/eco/xre FLOW_SPEF=$(SPARES)/eco/xre.spef FLOW_SDC=$(SPARES_SDC) FLOW_GRADE=$(SPARES_SETTINGS) \
	    FLOW_OUT=$(SPARES)/eco_hold/xre $(LAYOUT_RUN) flow/eco.tcl > $(SPARES)/logs/eco_hold.log 2>&1 \
	    || (tail -20 $(SPARES)/logs/eco_hold.log; exit 1)
	FLOW_IN=$(SPARES)/eco_hold/xre FLOW_OUT=$(SPARES)/eco_hold/xre FLOW_SDC=$(SPARES_SDC) FLOW_GRADE=$(SPARES_SETTINGS) \
	    $(EXTRACT_RUN) > $(SPARES)/logs/eco_hold_result.log 2>&1 || (tail -20 $(SPARES)/logs/eco_hold_result.log; exit 1)
	cat $(SPARES)/eco/xre.slack $(SPARES)/eco_hold/xre.slack
	touch $@

$(eval $(call final_layout,$(SPARES),$(SPARES)/eco_hold,$(SPARES_SDC)))

.PHONY: $(addprefix spares-,$(LAYOUT_STAGES) eco_hold) spares-final spares-views spares-image spares
$(foreach stage,$(LAYOUT_STAGES) eco_hold,$(eval spares-$(stage): $(SPARES)/$(stage)/xre.def))

spares-final: $(SPARES)/final/xre.gds $(SPARES)/synth/xre.v

spares-views: $(SPARES)/views/xre_slow.lib $(SPARES)/views/xre_fast.lib $(SPARES)/views/xre.lef
	cp $(SPARES)/final/xre.gds $(SPARES)/views/xre.gds
	ls $(SPARES)/views

spares-image: $(SPARES)/final/xre_routed.png

spares: spares-final spares-views spares-image

# ------------------------------------------------------------------------------
# Continuous integration of the revision: flow through the spare islands
# and global placement, its checks, early sign-off and equivalence
# ------------------------------------------------------------------------------

.PHONY: spares-ci-flow spares-signoff-early spares-equivalence
spares-ci-flow: $(SPARES)/place_global/xre.def
	$(call run_check,spares_ci_floorplan,,scripts/check_floorplan.tcl,CHECK_DEF=$(SPARES)/place_global/xre.def)
	$(call run_check,spares_ci_func,,scripts/check_constraints.tcl,CHECK_DB=$(SPARES)/place_global/xre.odb CHECK_SDC=$(SPARES_SDC))
	$(call run_check,spares_ci_shift,,scripts/check_constraints.tcl,CHECK_DB=$(SPARES)/place_global/xre.odb CHECK_SDC=constraints/shift.sdc)

spares-signoff-early: $(SPARES)/place_detail/xre.def $(SPARES_SRC)/design.json
	@mkdir -p $(SPARES)/logs
	signoff run signoff/xre_spares.toml --early $< > $(SPARES)/logs/signoff_early.log 2>&1 \
	    || (tail -40 $(SPARES)/logs/signoff_early.log; exit 1)
	tail -3 $(SPARES)/logs/signoff_early.log

$(eval $(call equivalence_job,$(SPARES),spares-equivalence,$(SPARES_RTL)))

# ------------------------------------------------------------------------------
# Own checks of the revision's layout
# ------------------------------------------------------------------------------

SPARES_CHECKS = FINAL_DIR=$(SPARES)/final FLOORPLAN_DEF=$(SPARES)/place_detail/xre.def START_DEF=$(SPARES)/floorplan/xre.def \
               CHECK_LOGS=$(SPARES)/logs CHECKS=build/checks_spares VIEWS=$(SPARES)/views PATHS_BUILD=$(SPARES) \
               FUNC_SDC=$(SPARES_SDC) SRAM_HOLD_LIMIT=708
SPARES_SIM    = SIM_STOP_ROOT=$(SPARES_SRC) SIM_PERIOD_NS=$(SPARES_PERIOD)

# The bench runs of the revision's copy, on its RTL and on its netlist from
# three random starts, its four-state run and the pool checks
.PHONY: spares-checks
spares-checks: spares
	status=0; \
	    $(MAKE) -k check-rules check-floorplan check-targets check-hold-buffers check-spares $(SPARES_CHECKS) || status=1; \
	    $(MAKE) sim-stop $(SPARES_SIM) SIM_STOP_BUILD=$(SPARES)/tb || status=1; \
	    $(MAKE) -j3 sim-stop-gates $(SPARES_SIM) SIM_STOP_BUILD=$(SPARES)/tb SIM_STOP_GATES=$(SPARES)/final/xre.v || status=1; \
	    $(MAKE) sim-xcheck SIM_ROOT=$(SPARES_SRC) SIM_BUILD=$(SPARES)/tb SIM_PERIOD_NS=$(SPARES_PERIOD) || status=1; \
	    exit $$status

# Committed copies of the revision's timing models, which sign-off holds
# equal to the rebuilt ones, and of its layout picture; the abstract is the
# block's own
.PHONY: spares-views-copy
spares-views-copy: spares-views spares-image
	cmp $(SPARES)/views/xre.lef views/xre.lef
	cp $(SPARES)/views/xre_slow.lib views/xre_spares_slow.lib
	cp $(SPARES)/views/xre_fast.lib views/xre_spares_fast.lib
	cp $(SPARES)/final/xre_routed.png doc/xre_spares_routed.png
