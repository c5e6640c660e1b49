# ==============================================================================
# spares_trial.mk    Metal-only trial on the spare-cell revision
# ==============================================================================

TRIAL        ?= $(SPARES)/trial
TRIAL_START  ?= $(SPARES)/final/xre
TRIAL_TECH   := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
TRIAL_CONFIG := $(TRIAL)/xre_spares_trial.toml

# Each change: a load pin and the two spare inverters put in front of it,
# first the one on the net's side. The first load is on a net of 26 pins
# in the shared channel of pair 0, the second on a crossbar bit routed on
# M5 to M7. Each spare is about the farthest from its load that the
# islands' 30 um reach allows without crossing an SRAM.
TRIAL_CHANGES ?= _49374_/B1 spare_28_inv_a spare_24_inv_a, _56026_/A3 spare_15_inv_a spare_08_inv_a

# ------------------------------------------------------------------------------
# Change, route on M2 to M4 in a scratch session, splice and final database
# ------------------------------------------------------------------------------

$(TRIAL)/hash/eco.sha: $(TRIAL_START).def flow/eco_metal.tcl scripts/def_splice.py flow/config.tcl \
    flow/settings.tcl $(SPARES_SETTINGS) $(SDC_ALL) FORCE
	$(content_hash)

TRIAL_STEP = FLOW_IN=$(TRIAL_START) FLOW_OUT=$(TRIAL)/eco/xre FLOW_SDC=$(SPARES_SDC) FLOW_GRADE=$(SPARES_SETTINGS)
TRIAL_PLAN = --tech $(TRIAL_TECH) --plan $(TRIAL)/eco/plan.tsv

$(TRIAL)/eco/xre.def: $(TRIAL)/hash/eco.sha
	@mkdir -p $(@D) $(TRIAL)/logs
	ECO_STEP=change ECO_CHANGES='$(TRIAL_CHANGES)' $(TRIAL_STEP) $(LAYOUT_RUN) flow/eco_metal.tcl \
	    > $(TRIAL)/logs/eco_change.log 2>&1 || (tail -20 $(TRIAL)/logs/eco_change.log; exit 1)
	$(RUN) python3 scripts/def_splice.py prune $(TRIAL_PLAN) $(@D)/changed.def $(@D)/pruned.def
	ECO_STEP=route $(TRIAL_STEP) $(LAYOUT_RUN) flow/eco_metal.tcl \
	    > $(TRIAL)/logs/eco_route.log 2>&1 || (tail -20 $(TRIAL)/logs/eco_route.log; exit 1)
	grep -E '^(join|violations)' $(TRIAL)/logs/eco_route.log
	$(RUN) python3 scripts/def_splice.py splice $(TRIAL_PLAN) $(@D)/pruned.def $(@D)/scratch.def $(@D)/eco.def
	ECO_STEP=final $(TRIAL_STEP) $(LAYOUT_RUN) flow/eco_metal.tcl \
	    > $(TRIAL)/logs/eco_final.log 2>&1 || (tail -20 $(TRIAL)/logs/eco_final.log; exit 1)
	cat $(@D)/reports/eco_metal.rpt

$(eval $(call final_layout,$(TRIAL),$(TRIAL)/eco,$(SPARES_SDC)))

# ------------------------------------------------------------------------------
# Sign-off of the trial: frozen layers, equivalence, slack, routing and decks
# ------------------------------------------------------------------------------

$(TRIAL_CONFIG): tools/spares_trial.mk
	@mkdir -p $(@D)
	printf '%s\n' \
	    'include = ["signoff/xre_spares.limits.toml", "signoff/xre_block.toml"]' \
	    'name    = "xre_spares_trial"' \
	    'design  = "$(SPARES_SRC)/design.json"' \
	    '' \
	    '[[mode]]' 'name = "func"' 'sdc  = ["$(SPARES_SDC)"]' '' \
	    '[[mode]]' 'name = "shift"' 'sdc  = ["constraints/shift.sdc"]' '' \
	    '[files]' \
	    'synth = "$(SPARES)/synth/xre.v"' \
	    'def   = "$(TRIAL)/final/xre.def"' \
	    'gds   = "$(TRIAL)/final/xre.gds"' \
	    '' \
	    '[frozen]' \
	    'start  = "$(TRIAL_START).def"' \
	    'keep   = ["base_layers", "clock_tree", "pins", "outline"]' \
	    'layers = ["M5", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]' \
	    'reason = "a metal-only change through spare cells changes M1 to M4 and vias up to V4"' \
	    > $@

.PHONY: spares-trial
spares-trial: $(SPARES)/final/xre.gds $(TRIAL)/final/xre.gds $(TRIAL_CONFIG)
	$(RUN) signoff run $(TRIAL_CONFIG) --only frozen,equiv,slack,routing,drc,lvs --out $(TRIAL)/signoff \
	    > $(TRIAL)/logs/signoff.log 2>&1 || (tail -40 $(TRIAL)/logs/signoff.log; exit 1)
	tail -3 $(TRIAL)/logs/signoff.log
