# ==============================================================================
# fixes.mk    Builds of the current products: the block of release 1.5 and
#             the derivative of release 3.1, each laid out anew from its
#             patched copy with the mends of fixes/
# ==============================================================================

REL15          ?= build/rel15
REL31          ?= build/rel31
FIXES_RTL      := fixes/rtl.patch
FIXES_BENCH    := fixes/bench.patch

# RTL files that the mends add to the copy, ahead of the project's list
FIXES_NEW_RTL  := rtl/xre_sync_reset.sv

# Block: the release 1.4 function (sweep stop and STOPPED) with the mends,
# with the spare islands of release 1.3. Derivative: the release 3.0
# function with the mends.
REL15_PATCHES  := eco/sweep_stop/rtl.patch eco/sweep_stop/bench.patch eco/stop_status/rtl.patch \
                  eco/stop_status/bench.patch $(FIXES_RTL) $(FIXES_BENCH)
REL31_PATCHES  := eco/sweep_stop/rtl.patch eco/sweep_stop/bench.patch flow/slots10.patch flow/slots10_bench.patch \
                  $(FIXES_RTL) $(FIXES_BENCH)
REL15_SETTINGS := flow/rel15.tcl
REL31_SETTINGS := flow/rel31.tcl
REL15_SDC      := constraints/func.sdc
REL31_SDC      := constraints/func.sdc
REL15_PERIOD   := 0.909
REL31_PERIOD   := 0.909

# ------------------------------------------------------------------------------
# Patched copy, synthesis, layout and final layout of one product
# ------------------------------------------------------------------------------

# $(1) build folder, $(2) patches in order, $(3) clk period in ns,
# $(4) constraints. The copy's design.json names the added RTL files.
define fixed_copy
$(1)/hash/src.sha: $$(RTL) $$(wildcard tb/*.sv) $$(wildcard model/*.sv) design.json $(2) FORCE
	$$(content_hash)

$(1)/src/design.json: $(1)/hash/src.sha
	rm -rf $(1)/src && mkdir -p $(1)/src
	cp -r rtl tb model $(1)/src/
	for file in $(2); do \
	    patch -d $(1)/src -p1 --fuzz=0 --no-backup-if-mismatch < $$$$file || exit 1; \
	done
	python3 -c 'import json, sys; \
	    d = json.load(open("design.json")); root, period, sdc = sys.argv[1:4]; new = sys.argv[4:]; \
	    at = d["files"].index("rtl/xre_sync.sv") + 1; \
	    d["files"] = [root + "/" + f for f in d["files"][:at] + new + d["files"][at:]]; \
	    d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	    d["model"] = root + "/" + d["model"]; \
	    clk = [c for c in d["clocks"] if c["port"] == "clk"][0]; \
	    clk["period_ns"] = clk["target_ns"] = float(period); \
	    d["flow"]["sdc"] = [sdc]; \
	    json.dump(d, open(root + "/design.json", "w"), indent=2)' $(1)/src $(3) $(4) $$(FIXES_NEW_RTL)

# The copy's RTL files come with its design.json; synthesis and layout
# follow their content only, so a change of the bench patches alone
# leaves the layout as it is.
$(addprefix $(1)/src/,$(FIXES_NEW_RTL) $(RTL)): $(1)/src/design.json ;

$(1)/hash/synth.sha: $(addprefix $(1)/src/,$(FIXES_NEW_RTL) $(RTL)) tools/synth.tcl $$(SDC_ALL) FORCE
	$$(content_hash)

$(1)/synth/xre.v: $(1)/hash/synth.sha
	@mkdir -p $$(@D) $(1)/logs
	printf '%s\n' $(addprefix $(1)/src/,$(FIXES_NEW_RTL) $(RTL)) > $(1)/synth/files.f
	rm -rf $(1)/synth/stages
	$$(RUN) $$(SYNTHESIS) tools/synth.tcl $(1)/synth $(1)/synth/files.f $(4) \
	    > $(1)/logs/synth.log 2>&1 || (tail -20 $(1)/logs/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(1)/logs/synth.log
endef

REL15_RTL = $(addprefix $(REL15)/src/,$(FIXES_NEW_RTL) $(RTL))
REL31_RTL = $(addprefix $(REL31)/src/,$(FIXES_NEW_RTL) $(RTL))

$(eval $(call fixed_copy,$(REL15),$(REL15_PATCHES),$(REL15_PERIOD),$(REL15_SDC)))
$(eval $(call fixed_copy,$(REL31),$(REL31_PATCHES),$(REL31_PERIOD),$(REL31_SDC)))

$(eval $(call layout_flow,$(REL15),$(REL15)/synth/xre.v,$(REL15_SDC),$(REL15_SETTINGS)))
$(eval $(call layout_flow,$(REL31),$(REL31)/synth/xre.v,$(REL31_SDC),$(REL31_SETTINGS)))

# The block takes a second hold round on its routed ECO, as release 1.3
# did: the incremental route of the first moves wires that it did not have
# to, and ends can drop under the margin.
$(REL15)/hash/eco_hold.sha: $(REL15)/eco/xre.def flow/eco.tcl flow/extract.tcl flow/clock_trunks.tcl \
    flow/padding.tcl flow/config.tcl flow/settings.tcl $(REL15_SETTINGS) $(FLOW_TRUNK_LAYERS) $(SDC_ALL) FORCE
	$(content_hash)

$(REL15)/eco_hold/xre.def: $(REL15)/hash/eco_hold.sha
	@mkdir -p $(@D) $(REL15)/logs
	FLOW_IN=$(REL15)/eco/xre FLOW_SPEF=$(REL15)/eco/xre.spef FLOW_SDC=$(REL15_SDC) FLOW_GRADE=$(REL15_SETTINGS) \
	    FLOW_OUT=$(REL15)/eco_hold/xre $(LAYOUT_RUN) flow/eco.tcl > $(REL15)/logs/eco_hold.log 2>&1 \
	    || (tail -20 $(REL15)/logs/eco_hold.log; exit 1)
	FLOW_IN=$(REL15)/eco_hold/xre FLOW_OUT=$(REL15)/eco_hold/xre FLOW_SDC=$(REL15_SDC) FLOW_GRADE=$(REL15_SETTINGS) \
	    $(EXTRACT_RUN) > $(REL15)/logs/eco_hold_result.log 2>&1 || (tail -20 $(REL15)/logs/eco_hold_result.log; exit 1)
	cat $(REL15)/eco/xre.slack $(REL15)/eco_hold/xre.slack
	touch $@

$(eval $(call final_layout,$(REL15),$(REL15)/eco_hold,$(REL15_SDC)))
$(eval $(call final_layout,$(REL31),$(REL31)/eco,$(REL31_SDC)))

# ------------------------------------------------------------------------------
# Targets of each product
# ------------------------------------------------------------------------------

.PHONY: rel15-src rel15-synth rel15-final rel15-views rel15-image rel15
.PHONY: rel31-src rel31-synth rel31-final rel31-views rel31-image rel31
$(foreach stage,$(LAYOUT_STAGES) eco_hold,$(eval rel15-$(stage): $(REL15)/$(stage)/xre.def))
$(foreach stage,$(LAYOUT_STAGES),$(eval rel31-$(stage): $(REL31)/$(stage)/xre.def))

rel15-src: $(REL15)/src/design.json
rel31-src: $(REL31)/src/design.json
rel15-synth: $(REL15)/synth/xre.v
rel31-synth: $(REL31)/synth/xre.v
rel15-final: $(REL15)/final/xre.gds $(REL15)/synth/xre.v
rel31-final: $(REL31)/final/xre.gds $(REL31)/synth/xre.v

rel15-views: $(REL15)/views/xre_slow.lib $(REL15)/views/xre_fast.lib $(REL15)/views/xre.lef
	cp $(REL15)/final/xre.gds $(REL15)/views/xre.gds
	ls $(REL15)/views

rel31-views: $(REL31)/views/xre_slow.lib $(REL31)/views/xre_fast.lib $(REL31)/views/xre.lef
	cp $(REL31)/final/xre.gds $(REL31)/views/xre.gds
	ls $(REL31)/views

rel15-image: $(REL15)/final/xre_routed.png
rel31-image: $(REL31)/final/xre_routed.png

rel15: rel15-final rel15-views rel15-image
rel31: rel31-final rel31-views rel31-image

# ------------------------------------------------------------------------------
# Continuous integration of each product: function on its copy, flow
# through global placement with its checks, early sign-off, equivalence
# ------------------------------------------------------------------------------

.PHONY: rel15-function rel31-function rel15-ci-flow rel31-ci-flow rel15-signoff-early rel31-signoff-early
.PHONY: rel15-equivalence rel31-equivalence

rel15-function: $(REL15)/src/design.json
	signoff run signoff/xre_rel15.toml --only $(or $(REL15_FUNCTION_CHECKS),lock,design,bench) --out build/ci/signoff_rel15

rel31-function: $(REL31)/src/design.json
	signoff run signoff/xre_slots10_rel31.toml --only lock,design,bench --out build/ci/signoff_rel31

rel15-ci-flow: $(REL15)/place_global/xre.def
	$(call run_check,rel15_ci_floorplan,,scripts/check_floorplan.tcl,CHECK_DEF=$(REL15)/place_global/xre.def)
	$(call run_check,rel15_ci_func,,scripts/check_constraints.tcl,CHECK_DB=$(REL15)/place_global/xre.odb CHECK_SDC=$(REL15_SDC))
	$(call run_check,rel15_ci_shift,,scripts/check_constraints.tcl,CHECK_DB=$(REL15)/place_global/xre.odb CHECK_SDC=constraints/shift.sdc)

rel31-ci-flow: $(REL31)/place_global/xre.def
	$(call run_check,rel31_ci_floorplan,,scripts/check_floorplan.tcl,CHECK_DEF=$(REL31)/place_global/xre.def)
	$(call run_check,rel31_ci_func,,scripts/check_constraints.tcl,CHECK_DB=$(REL31)/place_global/xre.odb CHECK_SDC=$(REL31_SDC))
	$(call run_check,rel31_ci_shift,,scripts/check_constraints.tcl,CHECK_DB=$(REL31)/place_global/xre.odb CHECK_SDC=constraints/shift.sdc)

rel15-signoff-early: $(REL15)/place_detail/xre.def $(REL15)/src/design.json
	@mkdir -p $(REL15)/logs
	signoff run signoff/xre_rel15.toml --early $< > $(REL15)/logs/signoff_early.log 2>&1 \
	    || (tail -40 $(REL15)/logs/signoff_early.log; exit 1)
	tail -3 $(REL15)/logs/signoff_early.log

rel31-signoff-early: $(REL31)/place_detail/xre.def $(REL31)/src/design.json
	@mkdir -p $(REL31)/logs
	signoff run signoff/xre_slots10_rel31.toml --early $< > $(REL31)/logs/signoff_early.log 2>&1 \
	    || (tail -40 $(REL31)/logs/signoff_early.log; exit 1)
	tail -3 $(REL31)/logs/signoff_early.log

$(eval $(call equivalence_job,$(REL15),rel15-equivalence,$(REL15_RTL)))
$(eval $(call equivalence_job,$(REL31),rel31-equivalence,$(REL31_RTL)))

# The own checks that read the spare islands and the derivative's floorplan
# take these products' builds.
SPARES           := $(REL15)
SLOTS10          := $(REL31)
SLOTS10_SETTINGS := $(REL31_SETTINGS)

# ------------------------------------------------------------------------------
# Bench runs of each product's copy beyond the twelve that sign-off runs:
# the stop runs, STOPPED in the block, and the runs of the mends. On the
# copy's RTL, and on its final netlist from three random starts.
# ------------------------------------------------------------------------------

FIX_RUNS       := fix_watchdog fix_idle fix_init fix_ctrl
REL15_SIM_RUNS ?= $(SIM_STOP_RUNS) stop_status $(FIX_RUNS)
REL31_SIM_RUNS ?= $(SIM_STOP_RUNS) $(FIX_RUNS)

REL15_SIM = SIM_STOP_ROOT=$(REL15)/src SIM_STOP_BUILD=$(REL15)/tb SIM_PERIOD_NS=$(REL15_PERIOD) \
            SIM_RUNS= SIM_STOP_RUNS="$(REL15_SIM_RUNS)"
REL31_SIM = SIM_STOP_ROOT=$(REL31)/src SIM_STOP_BUILD=$(REL31)/tb SIM_PERIOD_NS=$(REL31_PERIOD) \
            SIM_RUNS= SIM_STOP_RUNS="$(REL31_SIM_RUNS)"

.PHONY: rel15-sim rel31-sim rel15-sim-gates rel31-sim-gates
rel15-sim: $(REL15)/src/design.json
	$(MAKE) sim-stop $(REL15_SIM)

rel31-sim: $(REL31)/src/design.json
	$(MAKE) sim-stop $(REL31_SIM)

rel15-sim-gates: $(REL15)/final/xre.gds
	$(MAKE) -j3 sim-stop-gates $(REL15_SIM) SIM_STOP_GATES=$(REL15)/final/xre.v

rel31-sim-gates: $(REL31)/final/xre.gds
	$(MAKE) -j3 sim-stop-gates $(REL31_SIM) SIM_STOP_GATES=$(REL31)/final/xre.v

# ------------------------------------------------------------------------------
# Own checks of each product's layout
# ------------------------------------------------------------------------------

REL15_CHECKS = FINAL_DIR=$(REL15)/final FLOORPLAN_DEF=$(REL15)/place_detail/xre.def START_DEF=$(REL15)/floorplan/xre.def \
               CHECK_LOGS=$(REL15)/logs CHECKS=build/checks_rel15 VIEWS=$(REL15)/views PATHS_BUILD=$(REL15) \
               FUNC_SDC=$(REL15_SDC) SRAM_HOLD_LIMIT=708
REL31_CHECKS = FINAL_DIR=$(REL31)/final FLOORPLAN_DEF=$(REL31)/place_detail/xre.def START_DEF=$(REL31)/floorplan/xre.def \
               CHECK_LOGS=$(REL31)/logs CHECKS=build/checks_rel31 VIEWS=$(REL31)/views PATHS_BUILD=$(REL31) \
               FUNC_SDC=$(REL31_SDC) SRAM_HOLD_LIMIT=708 RELEASE_LEF=views/xre_slots10.lef

# The rules, floorplan, clock tree, scan shift, abstract and models, hold
# buffers and (in the block) the spare pool, then the bench runs on the
# copy's RTL and netlist and the four-state run
.PHONY: rel15-checks rel31-checks
rel15-checks: rel15
	status=0; \
	    $(MAKE) -k check-rules check-floorplan check-targets check-hold-buffers check-spares $(REL15_CHECKS) || status=1; \
	    $(MAKE) rel15-sim REL15_SIM_RUNS="$(REL15_SIM_RUNS)" || status=1; \
	    $(MAKE) rel15-sim-gates || status=1; \
	    $(MAKE) sim-xcheck SIM_ROOT=$(REL15)/src SIM_BUILD=$(REL15)/tb SIM_PERIOD_NS=$(REL15_PERIOD) || status=1; \
	    exit $$status

rel31-checks: rel31
	status=0; \
	    $(MAKE) -k check-rules check-floorplan check-targets check-hold-buffers $(REL31_CHECKS) || status=1; \
	    $(MAKE) rel31-sim || status=1; \
	    $(MAKE) rel31-sim-gates || status=1; \
	    $(MAKE) sim-xcheck SIM_ROOT=$(REL31)/src SIM_BUILD=$(REL31)/tb SIM_PERIOD_NS=$(REL31_PERIOD) || status=1; \
	    exit $$status

# Committed copies of the hand-off views and layout pictures, which
# sign-off holds equal to the rebuilt ones. The abstracts are those of
# releases 1.0 and 3.0, whose pins the layouts take.
.PHONY: rel15-views-copy rel31-views-copy
rel15-views-copy: rel15-views rel15-image
	cmp $(REL15)/views/xre.lef views/xre.lef
	cp $(REL15)/views/xre_slow.lib views/xre_rel15_slow.lib
	cp $(REL15)/views/xre_fast.lib views/xre_rel15_fast.lib
	cp $(REL15)/final/xre_routed.png doc/xre_rel15_routed.png

rel31-views-copy: rel31-views rel31-image
	cmp $(REL31)/views/xre.lef views/xre_slots10.lef
	cp $(REL31)/views/xre_slow.lib views/xre_slots10_rel31_slow.lib
	cp $(REL31)/views/xre_fast.lib views/xre_slots10_rel31_fast.lib
	cp $(REL31)/final/xre_routed.png doc/xre_slots10_rel31_routed.png
