# ==============================================================================
# slots10.mk    Build of the ten-slot derivative xre_slots10
# ==============================================================================

SLOTS10          ?= build/slots10
SLOTS10_SRC      := $(SLOTS10)/src
SLOTS10_SDC      := constraints/func.sdc
SLOTS10_SETTINGS := flow/slots10.tcl
SLOTS10_PATCH    := flow/slots10.patch
SLOTS10_BENCH    := flow/slots10_bench.patch
SLOTS10_PERIOD   := 0.909

# ------------------------------------------------------------------------------
# Patched copy: the release 1.2 function with ten slots
# ------------------------------------------------------------------------------

# The bench's apb run goes on with the test slot_cycle, for what ten slots
# make rare: every slot's generation wrapping, egress held with every slot
# busy, and expiry and forwarding on the highest slots. The bench has
# twelve runs at most.

$(SLOTS10)/hash/src.sha: $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.sv) design.json $(STOP_PATCHES) $(SLOTS10_PATCH) \
    $(SLOTS10_BENCH) FORCE
	$(content_hash)

$(SLOTS10_SRC)/design.json: $(SLOTS10)/hash/src.sha
	rm -rf $(SLOTS10_SRC) && mkdir -p $(SLOTS10_SRC)
	cp -r rtl tb model $(SLOTS10_SRC)/
	patch -d $(SLOTS10_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < eco/sweep_stop/rtl.patch
	patch -d $(SLOTS10_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < eco/sweep_stop/bench.patch
	patch -d $(SLOTS10_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(SLOTS10_PATCH)
	patch -d $(SLOTS10_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(SLOTS10_BENCH)
	python3 -c 'import json, sys; \
	    d = json.load(open("design.json")); root, period, sdc = sys.argv[1:4]; \
	    d["files"] = [root + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	    d["model"] = root + "/" + d["model"]; \
	    clk = [c for c in d["clocks"] if c["port"] == "clk"][0]; \
	    clk["period_ns"] = clk["target_ns"] = float(period); \
	    d["flow"]["sdc"] = [sdc]; \
	    json.dump(d, open(root + "/design.json", "w"), indent=2)' $(SLOTS10_SRC) $(SLOTS10_PERIOD) $(SLOTS10_SDC)

SLOTS10_RTL = $(addprefix $(SLOTS10_SRC)/,$(RTL))

.PHONY: slots10-src
slots10-src: $(SLOTS10_SRC)/design.json

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(SLOTS10)/hash/synth.sha: $(SLOTS10)/hash/src.sha tools/synth.tcl $(SDC_ALL) FORCE
	$(content_hash)

$(SLOTS10)/synth/xre.v: $(SLOTS10)/hash/synth.sha $(SLOTS10_SRC)/design.json
	@mkdir -p $(@D) $(SLOTS10)/logs
	printf '%s\n' $(SLOTS10_RTL) > $(SLOTS10)/synth/files.f
	rm -rf $(SLOTS10)/synth/stages
	$(RUN) $(SYNTHESIS) tools/synth.tcl $(SLOTS10)/synth $(SLOTS10)/synth/files.f $(SLOTS10_SDC) \
	    > $(SLOTS10)/logs/synth.log 2>&1 || (tail -20 $(SLOTS10)/logs/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(SLOTS10)/logs/synth.log

.PHONY: slots10-synth
slots10-synth: $(SLOTS10)/synth/xre.v

# ------------------------------------------------------------------------------
# Layout, final layout and views
# ------------------------------------------------------------------------------

$(eval $(call layout_flow,$(SLOTS10),$(SLOTS10)/synth/xre.v,$(SLOTS10_SDC),$(SLOTS10_SETTINGS)))
$(eval $(call final_layout,$(SLOTS10),$(SLOTS10)/eco,$(SLOTS10_SDC)))

.PHONY: $(addprefix slots10-,$(LAYOUT_STAGES)) slots10-final slots10-views slots10-image slots10
$(foreach stage,$(LAYOUT_STAGES),$(eval slots10-$(stage): $(SLOTS10)/$(stage)/xre.def))

slots10-final: $(SLOTS10)/final/xre.gds $(SLOTS10)/synth/xre.v

slots10-views: $(SLOTS10)/views/xre_slow.lib $(SLOTS10)/views/xre_fast.lib $(SLOTS10)/views/xre.lef
	cp $(SLOTS10)/final/xre.gds $(SLOTS10)/views/xre.gds
	ls $(SLOTS10)/views

slots10-image: $(SLOTS10)/final/xre_routed.png

slots10: slots10-final slots10-views slots10-image

# ------------------------------------------------------------------------------
# Continuous integration of the derivative: flow through global placement,
# its checks, early sign-off and equivalence
# ------------------------------------------------------------------------------

.PHONY: slots10-ci-flow slots10-signoff-early slots10-equivalence
slots10-ci-flow: $(SLOTS10)/place_global/xre.def
	$(call run_check,slots10_ci_floorplan,,scripts/check_floorplan.tcl,CHECK_DEF=$(SLOTS10)/place_global/xre.def)
	$(call run_check,slots10_ci_func,,scripts/check_constraints.tcl,CHECK_DB=$(SLOTS10)/place_global/xre.odb CHECK_SDC=$(SLOTS10_SDC))
	$(call run_check,slots10_ci_shift,,scripts/check_constraints.tcl,CHECK_DB=$(SLOTS10)/place_global/xre.odb CHECK_SDC=constraints/shift.sdc)

slots10-signoff-early: $(SLOTS10)/place_detail/xre.def $(SLOTS10_SRC)/design.json
	@mkdir -p $(SLOTS10)/logs
	signoff run signoff/xre_slots10.toml --early $< > $(SLOTS10)/logs/signoff_early.log 2>&1 \
	    || (tail -40 $(SLOTS10)/logs/signoff_early.log; exit 1)
	tail -3 $(SLOTS10)/logs/signoff_early.log

$(eval $(call equivalence_job,$(SLOTS10),slots10-equivalence,$(SLOTS10_RTL)))

# ------------------------------------------------------------------------------
# Own checks of the derivative's layout
# ------------------------------------------------------------------------------

# The SRAM inputs may take no more hold buffers than the 708 of release 1.1.
SLOTS10_CHECKS = FINAL_DIR=$(SLOTS10)/final FLOORPLAN_DEF=$(SLOTS10)/place_detail/xre.def \
                 START_DEF=$(SLOTS10)/floorplan/xre.def CHECK_LOGS=$(SLOTS10)/logs CHECKS=build/checks_slots10 \
                 VIEWS=$(SLOTS10)/views PATHS_BUILD=$(SLOTS10) FUNC_SDC=$(SLOTS10_SDC) SRAM_HOLD_LIMIT=708 \
                 RELEASE_LEF=
SLOTS10_SIM    = SIM_STOP_ROOT=$(SLOTS10_SRC) SIM_PERIOD_NS=$(SLOTS10_PERIOD)

# The bench runs of the derivative's copy, on its RTL and on its netlist
# from three random starts, and its four-state run
.PHONY: slots10-checks
slots10-checks: slots10
	status=0; \
	    $(MAKE) -k check-rules check-floorplan check-targets check-hold-buffers $(SLOTS10_CHECKS) || status=1; \
	    $(MAKE) sim-stop $(SLOTS10_SIM) SIM_STOP_BUILD=$(SLOTS10)/tb || status=1; \
	    $(MAKE) -j3 sim-stop-gates $(SLOTS10_SIM) SIM_STOP_BUILD=$(SLOTS10)/tb SIM_STOP_GATES=$(SLOTS10)/final/xre.v || status=1; \
	    $(MAKE) sim-xcheck SIM_ROOT=$(SLOTS10_SRC) SIM_BUILD=$(SLOTS10)/tb SIM_PERIOD_NS=$(SLOTS10_PERIOD) || status=1; \
	    exit $$status

# Committed copies of the derivative's abstract, timing models and layout
# picture; sign-off holds the views equal to the rebuilt ones
.PHONY: slots10-views-copy
slots10-views-copy: slots10-views slots10-image
	cp $(SLOTS10)/views/xre.lef views/xre_slots10.lef
	cp $(SLOTS10)/views/xre_slow.lib views/xre_slots10_slow.lib
	cp $(SLOTS10)/views/xre_fast.lib views/xre_slots10_fast.lib
	cp $(SLOTS10)/final/xre_routed.png doc/xre_slots10_routed.png
