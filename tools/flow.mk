# ==============================================================================
# flow.mk    Synthesis and layout stages, with their tools
# ==============================================================================

SYNTHESIS      := gatesyn
LAYOUT         := laypnr
EQUIVALENCE    := eqcheck
FLOW_THREADS   ?= 8
FLOW_CPUS      ?= 0-7
RUN            := taskset -c $(FLOW_CPUS)
LAYOUT_RUN      = $(RUN) $(LAYOUT) -threads $(FLOW_THREADS) -exit

export FLOW_THREADS

# Options of the layout tool's own, passed to the stages that use them. The
# tree builder spends skew on timing unless it is bounded.
export FLOW_CTS_ARGS := -max_skew 50

# Hold repair keeps nothing in hand at ends that already meet its margin.
export FLOW_HOLD_ARGS := -hold_missed_only

# The router's own command that gives each clock trunk net its layer range.
export FLOW_TRUNK_LAYERS := tools/hooks/trunk_layers.tcl

# A stage runs again only when the content of its inputs changes: each
# stage depends on a hash file that is rewritten only when the hash moves.
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ && \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(FLOW)/hash/synth.sha: $(RTL) design.json tools/synth.tcl $(SDC_ALL) FORCE
	$(content_hash)

$(FLOW)/synth/xre.v: $(FLOW)/hash/synth.sha
	@mkdir -p $(@D) $(FLOW)/logs
	printf '%s\n' $(RTL) > $(FLOW)/synth/files.f
	rm -rf $(FLOW)/synth/stages
	$(RUN) $(SYNTHESIS) tools/synth.tcl $(FLOW)/synth $(FLOW)/synth/files.f $(SDC) \
	    > $(FLOW)/logs/synth.log 2>&1 || (tail -20 $(FLOW)/logs/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(FLOW)/logs/synth.log

.PHONY: synth
synth: $(FLOW)/synth/xre.v

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# $(1) build folder, $(2) stage, $(3) input file whose content the stage
# reads, $(4) its scripts, $(5) constraints, $(6) settings of a speed grade
define layout_stage
$(1)/hash/$(2).sha: $(3) $(4) flow/config.tcl flow/settings.tcl $(6) $(SDC_ALL) FORCE
	$$(content_hash)

$(1)/$(2)/xre.def: $(1)/hash/$(2).sha
	@mkdir -p $$(@D) $(1)/logs
	FLOW_IN=$$(basename $(3)) FLOW_NETLIST=$(3) FLOW_SDC=$(5) FLOW_GRADE=$(6) FLOW_OUT=$(1)/$(2)/xre \
	    $$(LAYOUT_RUN) flow/$(2).tcl > $(1)/logs/$(2).log 2>&1 \
	    || (tail -20 $(1)/logs/$(2).log; exit 1)
endef

# The ECO reads and leaves parasitics from the extraction that sign-off uses.
EXTRACT_RUN = $(RUN) openroad -threads $(FLOW_THREADS) -no_init -exit flow/extract.tcl

# $(1) build folder, $(2) synthesized netlist, $(3) constraints, $(4) settings
# of a speed grade
define layout_flow
$(call layout_stage,$(1),floorplan,$(2),flow/floorplan.tcl views/reference/xre_1.0.lef,$(3),$(4))
$(call layout_stage,$(1),power_grid,$(1)/floorplan/xre.def,flow/power_grid.tcl,$(3),$(4))
$(call layout_stage,$(1),scan_swap,$(1)/power_grid/xre.def,flow/scan_swap.tcl flow/scan.tcl,$(3),$(4))
$(call layout_stage,$(1),place_global,$(1)/scan_swap/xre.def,flow/place_global.tcl flow/scan.tcl flow/padding.tcl flow/spare_cells.tcl,$(3),$(4))
$(call layout_stage,$(1),place_detail,$(1)/place_global/xre.def,flow/place_detail.tcl flow/padding.tcl,$(3),$(4))
$(call layout_stage,$(1),cts,$(1)/place_detail/xre.def,flow/cts.tcl flow/scan_restitch.tcl flow/padding.tcl,$(3),$(4))
$(call layout_stage,$(1),route_global,$(1)/cts/xre.def,flow/route_global.tcl flow/padding.tcl flow/clock_trunks.tcl $(FLOW_TRUNK_LAYERS),$(3),$(4))
$(call layout_stage,$(1),route_detail,$(1)/route_global/xre.def,flow/route_detail.tcl flow/clock_trunks.tcl $(FLOW_TRUNK_LAYERS),$(3),$(4))

$(1)/hash/eco.sha: $(1)/route_detail/xre.def flow/eco.tcl flow/extract.tcl flow/clock_trunks.tcl \
    flow/padding.tcl flow/config.tcl flow/settings.tcl $(4) $(FLOW_TRUNK_LAYERS) $(SDC_ALL) FORCE
	$$(content_hash)

$(1)/eco/xre.def: $(1)/hash/eco.sha
	@mkdir -p $$(@D) $(1)/logs
	FLOW_IN=$(1)/route_detail/xre FLOW_OUT=$(1)/eco/routed FLOW_SDC=$(3) FLOW_GRADE=$(4) \
	    $$(EXTRACT_RUN) > $(1)/logs/eco_extract.log 2>&1 || (tail -20 $(1)/logs/eco_extract.log; exit 1)
	FLOW_IN=$(1)/route_detail/xre FLOW_SPEF=$(1)/eco/routed.spef FLOW_SDC=$(3) FLOW_GRADE=$(4) FLOW_OUT=$(1)/eco/xre \
	    $$(LAYOUT_RUN) flow/eco.tcl > $(1)/logs/eco.log 2>&1 || (tail -20 $(1)/logs/eco.log; exit 1)
	FLOW_IN=$(1)/eco/xre FLOW_OUT=$(1)/eco/xre FLOW_SDC=$(3) FLOW_GRADE=$(4) \
	    $$(EXTRACT_RUN) > $(1)/logs/eco_result.log 2>&1 || (tail -20 $(1)/logs/eco_result.log; exit 1)
	cat $(1)/eco/routed.slack $(1)/eco/xre.slack
	touch $$@
endef

$(eval $(call layout_flow,$(FLOW),$(FLOW)/synth/xre.v,$(SDC),))

LAYOUT_STAGES := floorplan power_grid scan_swap place_global place_detail cts route_global route_detail eco
.PHONY: $(LAYOUT_STAGES) place route
$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage): $(FLOW)/$(stage)/xre.def))
place: place_detail
route: route_detail

# ------------------------------------------------------------------------------
# Final layout: the routed database and DEF, and the GDS merged by KLayout
# ------------------------------------------------------------------------------

PLATFORM   := $(FLOW_HOME)/platforms/asap7
GDS_LEFS   := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeram_256x64,$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS  := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) build folder, $(2) folder of the last layout stage, $(3) constraints
define final_layout
$(1)/final/xre.gds: $(2)/xre.def scripts/gds_merge.py
	@mkdir -p $$(@D) $(1)/logs
	cp $(2)/xre.def $(2)/xre.odb $(2)/xre.v $$(@D)/
	$$(RUN) klayout -b -rd def_file=$$(@D)/xre.def -rd gds_file=$$@ -rd tech_file=$$(PLATFORM)/KLayout/asap7.lyt \
	    -rd "lef_files=$$(GDS_LEFS)" -rd "cell_gds=$$(GDS_CELLS)" -rd top=xre -rd 'allow_empty=fakeram.*' \
	    -r scripts/gds_merge.py > $(1)/logs/gds.log 2>&1 || (tail -20 $(1)/logs/gds.log; rm -f $$@; exit 1)
	grep -E 'copied|wrote' $(1)/logs/gds.log

# Hand-off views, one layout session a corner
$(1)/views/xre_%.lib: $(1)/final/xre.gds flow/views.tcl flow/config.tcl $$(SDC_ALL)
	@mkdir -p $$(@D) $(1)/logs
	VIEW_CORNER=$$* VIEW_DIR=$(1)/views FLOW_IN=$(1)/final/xre FLOW_SDC=$(3) \
	    $$(LAYOUT_RUN) flow/views.tcl > $(1)/logs/views_$$*.log 2>&1 \
	    || (tail -20 $(1)/logs/views_$$*.log; rm -f $$@; exit 1)
	head -1 $$@ | grep -q '^/\* generated-by: $$(LAYOUT) ' || (echo "$$@: unexpected first line"; rm -f $$@; exit 1)
	sed -i '1c /* Generated by make views (flow/views.tcl, write_timing_model), $$* corner. Do not edit. */' $$@

# The tool closes every layer in use; the project's script opens the
# reserved M7 tracks and the M9 supply pins.
$(1)/views/xre.lef: $(1)/views/xre_slow.lib $(1)/final/xre.def scripts/abstract_lef.py
	$$(RUN) python3 scripts/abstract_lef.py --def $(1)/final/xre.def \
	    --tech $$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(1)/views/xre_closed.lef $$@

# The GUI exits 0 after an error, so the script's own last line is the test.
$(1)/final/xre_routed.png: $(1)/final/xre.gds scripts/layout_picture.tcl flow/clock_trunks.tcl
	IMAGE_DEF=$$(abspath $(1)/final/xre.def) IMAGE_PNG=$$(abspath $$@) QT_QPA_PLATFORM=offscreen \
	    timeout 600 $$(RUN) openroad -threads 1 -gui -no_init scripts/layout_picture.tcl \
	    > $(1)/logs/image_routed.log 2>&1 || (tail -20 $(1)/logs/image_routed.log; exit 1)
	grep wrote $(1)/logs/image_routed.log
endef

$(eval $(call final_layout,$(FLOW),$(FLOW)/eco,$(SDC)))

.PHONY: final gds
final gds: $(FLOW)/final/xre.gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS ?= $(FLOW)/views

.PHONY: views
views: $(FLOW)/views/xre_slow.lib $(FLOW)/views/xre_fast.lib $(FLOW)/views/xre.lef
	cp $(FLOW)/final/xre.gds $(FLOW)/views/xre.gds
	ls $(FLOW)/views

# ------------------------------------------------------------------------------
# Manufacturability rules on the routed layout
# ------------------------------------------------------------------------------

.PHONY: check-rules
check-rules: $(FINAL_DIR)/xre.gds
	$(call run_check,check_rules,,scripts/check_rules.tcl,CHECK_DEF=$(FINAL_DIR)/xre.def CHECK_REPORT=$(FINAL_DIR)/rules.rpt)
	cat $(FINAL_DIR)/rules.rpt

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

$(FLOW)/place_detail/xre.png: $(FLOW)/place_detail/xre.def scripts/layout_image.tcl
	IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_image.tcl \
	    > $(FLOW)/logs/image.log 2>&1

.PHONY: image
image: $(FLOW)/place_detail/xre.png $(FLOW)/final/xre_routed.png

# ------------------------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------------------------

# $(1) name, $(2) database or layout, $(3) script, $(4) environment
define run_check
	@mkdir -p $(CHECK_LOGS)
	$(4) $(RUN) $(LAYOUT) -exit $(3) > $(CHECK_LOGS)/$(1).log 2>&1 \
	    || (grep -E 'MISS|FAILED|Error|ERROR' $(CHECK_LOGS)/$(1).log | head -40; exit 1)
	grep -E 'PASSED' $(CHECK_LOGS)/$(1).log
endef

.PHONY: check-floorplan
check-floorplan: $(FLOORPLAN_DEF)
	$(call run_check,check_floorplan,$<,scripts/check_floorplan.tcl,CHECK_DEF=$<)

.PHONY: check-constraints
check-constraints: $(FLOW)/place_global/xre.def
	$(call run_check,check_func,,scripts/check_constraints.tcl,CHECK_DB=$(FLOW)/place_global/xre.odb CHECK_SDC=constraints/func.sdc)
	$(call run_check,check_shift,,scripts/check_constraints.tcl,CHECK_DB=$(FLOW)/place_global/xre.odb CHECK_SDC=constraints/shift.sdc)

# Each bad input must make its check fail.
CHECK_CASES := constraints_unmatched constraints_unconstrained

.PHONY: check-cases
# CASES_BUILD names the build whose placed and routed layouts they read.
CASES_BUILD ?= $(FLOW)

check-cases: $(CASES_BUILD)/place_global/xre.def $(CASES_BUILD)/route_detail/xre.def
	@mkdir -p $(CASES_BUILD)/logs
	@for case in $(CHECK_CASES); do \
	    if CHECK_DB=$(CASES_BUILD)/place_global/xre.odb CHECK_SDC=tests/cases/$$case.sdc \
	        $(RUN) $(LAYOUT) -exit scripts/check_constraints.tcl > $(CASES_BUILD)/logs/case_$$case.log 2>&1; \
	    then echo "$$case: check passed a bad input"; exit 1; \
	    else echo "$$case: fails as it must"; fi; \
	done
	@if CHECK_DEF=$(CASES_BUILD)/place_global/xre.def CHECK_EDIT=tests/cases/floorplan_unmirrored.tcl \
	    $(RUN) $(LAYOUT) -exit scripts/check_floorplan.tcl > $(CASES_BUILD)/logs/case_floorplan_unmirrored.log 2>&1; \
	then echo "floorplan_unmirrored: check passed a bad input"; exit 1; \
	else grep MISS $(CASES_BUILD)/logs/case_floorplan_unmirrored.log; echo "floorplan_unmirrored: fails as it must"; fi
	@if CHECK_DEF=$(CASES_BUILD)/route_detail/xre.def CHECK_EDIT=tests/cases/rules_broken.tcl \
	    $(RUN) $(LAYOUT) -exit scripts/check_rules.tcl > $(CASES_BUILD)/logs/case_rules_broken.log 2>&1; \
	then echo "rules_broken: check passed a bad input"; exit 1; \
	else grep MISS $(CASES_BUILD)/logs/case_rules_broken.log; echo "rules_broken: fails as it must"; fi
	@if CHECK_DEF=$(CASES_BUILD)/route_detail/xre.def CHECK_EDIT=tests/cases/rules_trunk_beside_reserved.tcl \
	    $(RUN) $(LAYOUT) -exit scripts/check_rules.tcl > $(CASES_BUILD)/logs/case_rules_trunk_beside_reserved.log 2>&1; \
	then echo "rules_trunk_beside_reserved: check passed a bad input"; exit 1; \
	else grep MISS $(CASES_BUILD)/logs/case_rules_trunk_beside_reserved.log; echo "rules_trunk_beside_reserved: fails as it must"; fi

# ------------------------------------------------------------------------------
# Continuous integration: through global placement, then equivalence
# ------------------------------------------------------------------------------

.PHONY: ci-flow
ci-flow: $(FLOW)/place_global/xre.def
	$(call run_check,ci_floorplan,,scripts/check_floorplan.tcl,CHECK_DEF=$(FLOW)/place_global/xre.def)
	$(call run_check,ci_func,,scripts/check_constraints.tcl,CHECK_DB=$(FLOW)/place_global/xre.odb CHECK_SDC=constraints/func.sdc)
	$(call run_check,ci_shift,,scripts/check_constraints.tcl,CHECK_DB=$(FLOW)/place_global/xre.odb CHECK_SDC=constraints/shift.sdc)

# ------------------------------------------------------------------------------
# Equivalence of the last netlist of ci-flow against the RTL
# ------------------------------------------------------------------------------

SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeram_256x64, \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
comma := ,

# $(1) build folder, $(2) target, $(3) RTL files. The tool refuses a path
# through a link, so the job's folder is named by its real path.
define equivalence_job
$(2): job := $(realpath build)/$(patsubst build/%,%,$(1))/equivalence
$(2): $(1)/place_global/xre.def
	rm -rf $$(job) && mkdir -p $$(job)/golden $$(job)/netlist
	$$(RUN) $$(SYNTHESIS) ref --top xre $$(foreach lib,$$(SLOW_LIBS) $$(MACRO_LIBS),--lib $$(lib)) \
	    --remove-port scan_out -o $$(job)/golden/xre.v \
	    --findings $$(job)/golden/findings.txt $(3) > $(1)/logs/eqcheck_ref.log 2>&1
	python3 tools/eqcheck_netlist.py $(1)/place_global/xre.v $$(job)/netlist/xre.v scan_out
	cp -r $(1)/synth/stages $$(job)/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['golden/xre.v', 'golden/xre.v.boxes']" \
	    "  - ['netlist/xre.v', 'golden/xre.v.boxes']" \
	    "verilog_design1_top: 'xre'" \
	    "verilog_design2_top: 'xre'" \
	    "liberty_files: [$$(subst $$(eval) ,$$(comma) ,$$(strip $$(SLOW_LIBS) $$(MACRO_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'pclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "ignored_cells: [TAPCELL_ASAP7_75t_L]" \
	    "hints: ['stages']" \
	    "threads: $$(FLOW_THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: report.json" \
	    > $$(job)/job.yaml
	cd $$(job) && $$(RUN) $$(EQUIVALENCE) --config job.yaml > $$(job)/../logs/eqcheck.log 2>&1 \
	    || (tail -30 $(1)/logs/eqcheck.log; exit 1)
	tail -5 $(1)/logs/eqcheck.log
endef

.PHONY: equivalence
$(eval $(call equivalence_job,$(FLOW),equivalence,$(RTL)))

# ------------------------------------------------------------------------------
# Early sign-off on the placed layout
# ------------------------------------------------------------------------------

.PHONY: signoff-early
signoff-early: $(FLOW)/place_detail/xre.def
	signoff run signoff/xre.toml --early $< > $(FLOW)/logs/signoff_early.log 2>&1 \
	    || (tail -40 $(FLOW)/logs/signoff_early.log; exit 1)
	tail -3 $(FLOW)/logs/signoff_early.log

# ------------------------------------------------------------------------------
# Whole sign-off: a clean build to GDS, the sign-off command, the own checks
# ------------------------------------------------------------------------------

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=

# The two current products are built side by side, the block on cores 0
# to 6 and the derivative on 7 to 14, one thread a core; the layouts do
# not depend on the thread count.
#
# Sign-off runs go one at a time on cores 0 to 7, and the two sets of own
# checks one at a time beside them on 8 to 14, because memory, not cores,
# limits them. A whole run of the block on eight cores took 21 minutes and
# peaked at 21.1 GB in its timing check (its own process 6.4 GB, six timer
# sessions 12.9 GB, the bench compile); on four cores it took 41 minutes
# and peaked at 14.0 GB, so two side by side gain no time. A run is planned
# at 34 GB (the grid check's session of 6.8 GB on the timing peak, and 20%
# more for the derivative) and a set of own checks at 6 GB, which leaves
# 7 GB of the 47 GB in that worst case.
SIGNOFF_LOGS    := build/signoff_logs
SIGNOFF_CONFIGS := xre_rel15 xre_slots10_rel31

.PHONY: signoff
signoff:
	rm -rf $(REL15) $(REL31) $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	    $(MAKE) rel15 rel15-synth FLOW_CPUS=0-6 FLOW_THREADS=7 > $(SIGNOFF_LOGS)/build_rel15.log 2>&1 & rel15=$$!; \
	    $(MAKE) rel31 rel31-synth FLOW_CPUS=7-14 FLOW_THREADS=8 > $(SIGNOFF_LOGS)/build_rel31.log 2>&1 & rel31=$$!; \
	    wait $$rel15 || { tail -20 $(SIGNOFF_LOGS)/build_rel15.log; status=1; }; \
	    wait $$rel31 || { tail -20 $(SIGNOFF_LOGS)/build_rel31.log; status=1; }; \
	    exit $$status
	status=0; \
	    ( runs=0; \
	      for name in $(SIGNOFF_CONFIGS); do \
	          taskset -c 0-7 signoff run signoff/$$name.toml -j 8 $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$$name.log 2>&1 || runs=1; \
	      done; exit $$runs ) & runs=$$!; \
	    ( for layout in rel15 rel31; do \
	          $(MAKE) -k $$layout-checks CHECK_CPUS=8-14 SIM_CPUS=8-14 FLOW_CPUS=8-14 FLOW_THREADS=7 PATHS_CPUS="13 14" \
	              > $(SIGNOFF_LOGS)/checks_$$layout.log 2>&1 && result=PASS || result=FAIL; \
	          echo $$result > $(SIGNOFF_LOGS)/checks_$$layout.result; \
	      done ) & checks=$$!; \
	    wait $$runs || status=1; wait $$checks; \
	    for name in $(SIGNOFF_CONFIGS); do \
	        verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/$$name.log 2>/dev/null); \
	        case "$$verdict" in \
	            "SIGNOFF PASS "*|"SIGNOFF OPEN "*) echo "$$verdict";; \
	            "SIGNOFF "*) echo "$$verdict"; status=1;; \
	            *) echo "$$name: no verdict"; status=1;; \
	        esac; \
	    done; \
	    for layout in rel15 rel31; do \
	        result=$$(cat $(SIGNOFF_LOGS)/checks_$$layout.result 2>/dev/null); \
	        echo "own checks $$layout: $${result:-not run}"; \
	        test "$$result" = PASS || status=1; \
	    done; \
	    exit $$status

# The own checks on the layout of release 1.1
.PHONY: block-checks
block-checks: final views
	$(MAKE) -k check-rules check-floorplan check-targets sim-xcheck check-hold-buffers

# The own checks on the layout of the sweep-stop ECO
STOP_CHECKS  = FINAL_DIR=$(STOP)/final FLOORPLAN_DEF=$(STOP)/final/xre.def CHECK_LOGS=$(STOP)/logs \
               CHECKS=build/checks_stop VIEWS=$(STOP)/views PATHS_BUILD=$(STOP)

# The bench runs of the patched copy, on its RTL and on the ECO netlist
# from three random starts, and its four-state run
.PHONY: stop-checks
stop-checks: stop
	status=0; \
	    $(MAKE) -k check-rules check-floorplan check-targets check-hold-buffers stop-paths $(STOP_CHECKS) || status=1; \
	    $(MAKE) sim-stop || status=1; \
	    $(MAKE) -j3 sim-stop-gates || status=1; \
	    $(MAKE) sim-xcheck SIM_ROOT=$(STOP_SRC) SIM_BUILD=$(STOP)/tb || status=1; \
	    exit $$status
