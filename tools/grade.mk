# ==============================================================================
# grade.mk    Build of the 1.3 GHz speed grade
# ==============================================================================

GRADE          ?= build/grade_1300
GRADE_SRC      := $(GRADE)/src
GRADE_SDC      := constraints/func_1300.sdc
GRADE_SETTINGS := flow/grade_1300.tcl
GRADE_PERIOD   := 0.769

# ------------------------------------------------------------------------------
# Patched copy at the grade's period
# ------------------------------------------------------------------------------

$(GRADE)/hash/src.sha: $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.sv) design.json $(STOP_PATCHES) FORCE
	$(content_hash)

# The copy carries the release 1.2 function, and its design.json the grade's
# clock period and constraints.
$(GRADE_SRC)/design.json: $(GRADE)/hash/src.sha
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb model $(GRADE_SRC)/
	patch -d $(GRADE_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < eco/sweep_stop/rtl.patch
	patch -d $(GRADE_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < eco/sweep_stop/bench.patch
	python3 -c 'import json, sys; \
	    d = json.load(open("design.json")); root, period, sdc = sys.argv[1:4]; \
	    d["files"] = [root + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	    d["model"] = root + "/" + d["model"]; \
	    clk = [c for c in d["clocks"] if c["port"] == "clk"][0]; \
	    clk["period_ns"] = clk["target_ns"] = float(period); \
	    d["flow"]["sdc"] = [sdc]; \
	    json.dump(d, open(root + "/design.json", "w"), indent=2)' $(GRADE_SRC) $(GRADE_PERIOD) $(GRADE_SDC)

GRADE_RTL = $(addprefix $(GRADE_SRC)/,$(RTL))

.PHONY: grade-src
grade-src: $(GRADE_SRC)/design.json

# ------------------------------------------------------------------------------
# Synthesis at the grade's period
# ------------------------------------------------------------------------------

$(GRADE)/hash/synth.sha: $(GRADE)/hash/src.sha tools/synth.tcl $(SDC_ALL) FORCE
	$(content_hash)

$(GRADE)/synth/xre.v: $(GRADE)/hash/synth.sha $(GRADE_SRC)/design.json
	@mkdir -p $(@D) $(GRADE)/logs
	printf '%s\n' $(GRADE_RTL) > $(GRADE)/synth/files.f
	rm -rf $(GRADE)/synth/stages
	$(RUN) $(SYNTHESIS) tools/synth.tcl $(GRADE)/synth $(GRADE)/synth/files.f $(GRADE_SDC) \
	    > $(GRADE)/logs/synth.log 2>&1 || (tail -20 $(GRADE)/logs/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(GRADE)/logs/synth.log

.PHONY: grade-synth
grade-synth: $(GRADE)/synth/xre.v

# ------------------------------------------------------------------------------
# Layout, final layout and views
# ------------------------------------------------------------------------------

$(eval $(call layout_flow,$(GRADE),$(GRADE)/synth/xre.v,$(GRADE_SDC),$(GRADE_SETTINGS)))
$(eval $(call final_layout,$(GRADE),$(GRADE)/eco,$(GRADE_SDC)))

.PHONY: $(addprefix grade-,$(LAYOUT_STAGES)) grade-final grade-views grade-image grade
$(foreach stage,$(LAYOUT_STAGES),$(eval grade-$(stage): $(GRADE)/$(stage)/xre.def))

grade-final: $(GRADE)/final/xre.gds $(GRADE)/synth/xre.v

grade-views: $(GRADE)/views/xre_slow.lib $(GRADE)/views/xre_fast.lib $(GRADE)/views/xre.lef
	cp $(GRADE)/final/xre.gds $(GRADE)/views/xre.gds
	ls $(GRADE)/views

grade-image: $(GRADE)/final/xre_routed.png

grade: grade-final grade-views grade-image

# ------------------------------------------------------------------------------
# Continuous integration of the grade: flow through global placement, its
# checks at the grade's constraints, early sign-off and equivalence
# ------------------------------------------------------------------------------

.PHONY: grade-ci-flow grade-signoff-early grade-equivalence
grade-ci-flow: $(GRADE)/place_global/xre.def
	$(call run_check,grade_ci_floorplan,,scripts/check_floorplan.tcl,CHECK_DEF=$(GRADE)/place_global/xre.def)
	$(call run_check,grade_ci_func,,scripts/check_constraints.tcl,CHECK_DB=$(GRADE)/place_global/xre.odb CHECK_SDC=$(GRADE_SDC))
	$(call run_check,grade_ci_shift,,scripts/check_constraints.tcl,CHECK_DB=$(GRADE)/place_global/xre.odb CHECK_SDC=constraints/shift.sdc)

grade-signoff-early: $(GRADE)/place_detail/xre.def $(GRADE_SRC)/design.json
	@mkdir -p $(GRADE)/logs
	signoff run signoff/xre_1300.toml --early $< > $(GRADE)/logs/signoff_early.log 2>&1 \
	    || (tail -40 $(GRADE)/logs/signoff_early.log; exit 1)
	tail -3 $(GRADE)/logs/signoff_early.log

$(eval $(call equivalence_job,$(GRADE),grade-equivalence,$(GRADE_RTL)))

# ------------------------------------------------------------------------------
# Own checks of the grade's layout
# ------------------------------------------------------------------------------

GRADE_CHECKS = FINAL_DIR=$(GRADE)/final FLOORPLAN_DEF=$(GRADE)/place_detail/xre.def START_DEF=$(GRADE)/floorplan/xre.def \
               CHECK_LOGS=$(GRADE)/logs CHECKS=build/checks_grade VIEWS=$(GRADE)/views PATHS_BUILD=$(GRADE) \
               FUNC_SDC=$(GRADE_SDC)
GRADE_SIM    = SIM_STOP_ROOT=$(GRADE_SRC) SIM_PERIOD_NS=$(GRADE_PERIOD)

# The bench runs of the grade's copy at its period, on its RTL and on its
# netlist from three random starts, and its four-state run
.PHONY: grade-checks
grade-checks: grade
	status=0; \
	    $(MAKE) -k check-rules check-floorplan check-targets check-hold-buffers $(GRADE_CHECKS) || status=1; \
	    $(MAKE) sim-stop $(GRADE_SIM) SIM_STOP_BUILD=$(GRADE)/tb || status=1; \
	    $(MAKE) -j3 sim-stop-gates $(GRADE_SIM) SIM_STOP_BUILD=$(GRADE)/tb SIM_STOP_GATES=$(GRADE)/final/xre.v || status=1; \
	    $(MAKE) sim-xcheck SIM_ROOT=$(GRADE_SRC) SIM_BUILD=$(GRADE)/tb SIM_PERIOD_NS=$(GRADE_PERIOD) || status=1; \
	    exit $$status

# Committed copies of the grade's timing models, which sign-off holds equal
# to the rebuilt ones, and of its layout picture; the abstract is the
# block's own
.PHONY: grade-views-copy
grade-views-copy: grade-views grade-image
	cmp $(GRADE)/views/xre.lef views/xre.lef
	cp $(GRADE)/views/xre_slow.lib views/xre_1300_slow.lib
	cp $(GRADE)/views/xre_fast.lib views/xre_1300_fast.lib
	cp $(GRADE)/final/xre_routed.png doc/xre_1300_routed.png
