# ==============================================================================
# checks.mk    Targets that the sign-off command does not measure
# ==============================================================================

CHECKS      ?= build/checks
CHECK_CPUS  ?= 12-14
CHECK_TOOL   = taskset -c $(CHECK_CPUS) openroad -threads 2 -no_init -exit

# The func constraints and first floorplan of the layout checked: a grade
# names its own
FUNC_SDC    ?= constraints/func.sdc
START_DEF   ?= $(FLOW)/floorplan/xre.def
export CHECK_FUNC_SDC := $(FUNC_SDC)
FINAL       := $(FINAL_DIR)/xre
CORNERS     := slow fast typical
MODES       := func shift

# The tool's banner and messages stay in the log.
TOOL_LINES  := ^(\[|OpenROAD |Features |This program |Components )

# $(1) log name, $(2) script, $(3) environment
define target_check
	@mkdir -p $(CHECKS)
	@$(3) $(CHECK_TOOL) $(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	    grep -vE '$(TOOL_LINES)' $(CHECKS)/$(1).log; exit $$status
endef

# ------------------------------------------------------------------------------
# Scan shift, clock tree, utilization and Vt mix
# ------------------------------------------------------------------------------

.PHONY: check-scan-shift
check-scan-shift: $(FINAL).gds
	$(call target_check,scan_shift,scripts/scan_shift.tcl,CHECK_NETLIST=$(FINAL).v CHECK_WORK=$(CHECKS)/scan)

# The first session extracts the parasitics that the others read.
.PHONY: check-clock-tree
check-clock-tree: $(FINAL).gds
	@mkdir -p $(CHECKS)/clock
	@rm -f $(CHECKS)/clock_tree.rpt
	@status=0; for corner in $(CORNERS); do for mode in $(MODES); do \
	    CHECK_DEF=$(FINAL).def CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_PARASITICS=$(CHECKS)/clock/xre.spef \
	        CHECK_REPORT=$(CHECKS)/clock/$${corner}_$$mode.rpt $(CHECK_TOOL) scripts/clock_tree.tcl \
	        > $(CHECKS)/clock/$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -E '^MISS' $(CHECKS)/clock/$${corner}_$$mode.log; tail -1 $(CHECKS)/clock/$${corner}_$$mode.log; \
	    cat $(CHECKS)/clock/$${corner}_$$mode.rpt >> $(CHECKS)/clock_tree.rpt 2>/dev/null || status=1; \
	    echo >> $(CHECKS)/clock_tree.rpt; \
	done; done; \
	cat $(CHECKS)/clock_tree.rpt; exit $$status

.PHONY: check-utilization
check-utilization: $(START_DEF) $(FINAL).gds
	$(call target_check,utilization_floorplan,scripts/utilization_vt.tcl,CHECK_DEF=$(START_DEF) CHECK_STAGE=floorplan)
	$(call target_check,utilization_final,scripts/utilization_vt.tcl,CHECK_DEF=$(FINAL).def CHECK_STAGE=final)

.PHONY: check-targets
check-targets: check-scan-shift check-clock-tree check-utilization check-abstract check-models

# ------------------------------------------------------------------------------
# Hand-off views and the pin table
# ------------------------------------------------------------------------------

ABSTRACT_CHECK := taskset -c $(CHECK_CPUS) python3 scripts/check_abstract.py --def $(FINAL).def
ABSTRACT_CASES := track_blocked pin_moved obstruction_spacing layer_open
PIN_CASES      := pins_off_edge pins_unknown_name

# The abstract of release 1.0, which every later release of the block must
# match in outline, pins and M7 openings so that it drops into the same top
# level. The derivative has an outline of its own and sets it empty.
RELEASE_LEF    ?= views/reference/xre_1.0.lef
RELEASE_CHECK  := taskset -c $(CHECK_CPUS) python3 -B scripts/compare_abstract.py --reference $(RELEASE_LEF)
RELEASE_CASES  := pin_moved track_blocked obstruction_spacing supply_moved

.PHONY: check-abstract
check-abstract: $(VIEWS)/xre.lef
	$(ABSTRACT_CHECK) --lef $<
	$(if $(RELEASE_LEF),$(RELEASE_CHECK) --lef $<,@echo "no earlier abstract of this outline: comparison not run")

# The hand-off is the layout of the sweep-stop ECO, and the derivative has
# pins of its own.
PIN_TABLES := $(STOP)/final/pins.rst $(SLOTS10)/final/pins.rst

$(PIN_TABLES): %/final/pins.rst: %/final/xre.gds scripts/pin_table.py
	python3 scripts/pin_table.py $*/final/xre.def $@ || (rm -f $@; exit 1)

# doc/pins.rst is the committed copy that section 3 of the integration notes
# includes, so its two tables are subsections 3.1 and 3.2.
.PHONY: pin-table
pin-table: $(PIN_TABLES)
	{ printf '%s\n' '3.1 Block ``xre``' '-----------------' '' \
	      'The pins of release 1.2, which the 1.3 GHz grade shares, are given in the following table.' '' && \
	  cat $(STOP)/final/pins.rst && \
	  printf '%s\n' '' '3.2 Ten-slot derivative ``xre_slots10``' '---------------------------------------' '' \
	      'The pins of the derivative are given in the following table.' '' && \
	  cat $(SLOTS10)/final/pins.rst; } > doc/pins.rst

# Committed copies of the views, which sign-off holds equal to the rebuilt ones
.PHONY: views-copy
views-copy: stop-views
	@mkdir -p views
	cp $(STOP)/views/xre.lef $(STOP)/views/xre_slow.lib $(STOP)/views/xre_fast.lib views/

# ------------------------------------------------------------------------------
# Timing models against the flat block
# ------------------------------------------------------------------------------

MODEL_VIEWS := $(VIEWS)/xre_slow.lib $(VIEWS)/xre_fast.lib
MODEL_ENV   := MODEL_DEF=$(FINAL).def \
               MODEL_SLOW_LIB=$(VIEWS)/xre_slow.lib MODEL_FAST_LIB=$(VIEWS)/xre_fast.lib \
               MODEL_SLOW_SPEF=$(VIEWS)/xre_slow.spef MODEL_FAST_SPEF=$(VIEWS)/xre_fast.spef

.PHONY: check-models
check-models: $(MODEL_VIEWS)
	$(call target_check,models,scripts/check_models.tcl,$(MODEL_ENV) MODEL_WORK=$(CHECKS)/models)

# ------------------------------------------------------------------------------
# Worst paths and hold buffers of a routed build
# ------------------------------------------------------------------------------

PATHS         ?= build/paths
PATHS_BUILD   ?= $(FLOW)
PATHS_SIGNOFF ?= build/signoff/xre
PATHS_CPUS    ?= 12 13
PATHS_TRIALS  ?= 12

# One timer session per mode and corner, on one CPU each: setup in func at SS
# with cell trials on one CPU, hold at FF in both modes after it on the other.
.PHONY: paths
paths:
	@mkdir -p $(PATHS)
	@session() { \
	    PATHS_BUILD=$(PATHS_BUILD) PATHS_SIGNOFF=$(PATHS_SIGNOFF) PATHS_MODE=$$1 PATHS_CORNER=$$2 \
	        PATHS_TRIALS=$$3 PATHS_OUT=$(PATHS) taskset -c $$4 openroad -threads 1 -no_init -exit \
	        scripts/timing_paths.tcl > $(PATHS)/$$1_$$2.log 2>&1 || { tail -5 $(PATHS)/$$1_$$2.log; return 1; }; \
	    grep -E '^(max|min) paths' $(PATHS)/$$1_$$2.log | sed "s/^/$$1 $$2: /"; \
	}; \
	session func SS $(PATHS_TRIALS) $(word 1,$(PATHS_CPUS)) & setup=$$!; \
	session func FF 0 $(word 2,$(PATHS_CPUS)) && session shift FF 0 $(word 2,$(PATHS_CPUS)); hold=$$?; \
	wait $$setup && [ $$hold -eq 0 ]
	python3 scripts/timing_paths.py $(PATHS_SIGNOFF) $(PATHS)
	$(MAKE) --no-print-directory check-hold-buffers PATHS_BUILD=$(PATHS_BUILD) CHECK_CPUS=$(firstword $(PATHS_CPUS))

# The bad case of the paths comparison starts from the paths of a build.
$(PATHS)/signoff_match.txt:
	$(MAKE) --no-print-directory paths

# A limit on the SRAM input class alone, none when empty
SRAM_HOLD_LIMIT ?=

# Every hold buffer of the final netlist, whichever stage added it
.PHONY: check-hold-buffers
check-hold-buffers:
	$(call target_check,hold_buffers,scripts/check_hold_buffers.tcl, \
	    CHECK_DEF=$(PATHS_BUILD)/final/xre.def CHECK_SRAM_LIMIT=$(SRAM_HOLD_LIMIT))

# ------------------------------------------------------------------------------
# Slack through the cells of the sweep-stop ECO, at sign-off
# ------------------------------------------------------------------------------

STOP_SIGNOFF ?= build/signoff/xre_sweep_stop
STOP_PATHS   := build/paths_stop

.PHONY: stop-paths
stop-paths:
	@mkdir -p $(STOP_PATHS)
	@for corner in SS FF; do \
	    ECO_DEF=$(STOP)/final/xre.def ECO_SIGNOFF=$(STOP_SIGNOFF) ECO_CORNER=$$corner ECO_CELLS='sweep_stop_*' \
	        ECO_REPORT=$(STOP_PATHS)/$$corner.rpt $(CHECK_TOOL) scripts/eco_paths.tcl > $(STOP_PATHS)/$$corner.log 2>&1 \
	        || { grep -E '^MISS' $(STOP_PATHS)/$$corner.log; tail -3 $(STOP_PATHS)/$$corner.log; exit 1; }; \
	    cat $(STOP_PATHS)/$$corner.rpt; \
	done

# ------------------------------------------------------------------------------
# Estimated against extracted parasitics on the final netlist
# ------------------------------------------------------------------------------

MARGINS     := $(PATHS)/margins
# The extraction of the last layout stage, the ECO where there is one
MARGIN_SPEF ?= $(firstword $(wildcard $(PATHS_BUILD)/eco/xre.spef) $(PATHS_BUILD)/route_detail/xre.spef)

# The estimates come from the layout tool, whose global route is the flow's.
# Each timer session then reads one set of parasitics: the two estimates,
# the flow's extraction and sign-off's.
.PHONY: margins
margins:
	@mkdir -p $(MARGINS)
	@MARGIN_DEF=$(PATHS_BUILD)/final/xre.def MARGIN_OUT=$(MARGINS) taskset -c $(word 1,$(PATHS_CPUS)) \
	    $(LAYOUT) -threads 1 -exit scripts/margin_parasitics.tcl > $(MARGINS)/parasitics.log 2>&1 \
	    || { tail -5 $(MARGINS)/parasitics.log; exit 1; }
	@grep -E '^(global|placement) estimate' $(MARGINS)/parasitics.log
	@session() { \
	    case $$3 in \
	        placement|global) spef=$(MARGINS)/$$3.spef ;; \
	        flow) spef=$(MARGIN_SPEF) ;; \
	        signoff) spef=$(PATHS_SIGNOFF)/parasitics/$$2.spef ;; \
	    esac; \
	    MARGIN_DEF=$(PATHS_BUILD)/final/xre.def MARGIN_SIGNOFF=$(PATHS_SIGNOFF) MARGIN_MODE=$$1 MARGIN_CORNER=$$2 \
	        MARGIN_SPEF=$$spef MARGIN_TABLE=$(MARGINS)/$$1_$$2_$$3.tsv taskset -c $$4 \
	        openroad -threads 1 -no_init -exit scripts/margin_diff.tcl > $(MARGINS)/$$1_$$2_$$3.log 2>&1 \
	        || { tail -5 $(MARGINS)/$$1_$$2_$$3.log; return 1; }; \
	    grep -E '^(max|min) endpoints' $(MARGINS)/$$1_$$2_$$3.log | sed "s/^/$$1 $$2 $$3: /"; \
	}; \
	sessions() { \
	    cpu=$$1; shift; \
	    for job in "$$@"; do session $$(echo $$job | tr : ' ') $$cpu || return 1; done; \
	}; \
	sessions $(word 1,$(PATHS_CPUS)) func:SS:signoff func:SS:flow func:SS:global func:SS:placement \
	    shift:FF:signoff shift:FF:flow & first=$$!; \
	sessions $(word 2,$(PATHS_CPUS)) func:FF:signoff func:FF:flow func:FF:global func:FF:placement \
	    shift:FF:global shift:FF:placement; second=$$?; \
	wait $$first && [ $$second -eq 0 ]
	python3 scripts/margin_diff.py $(MARGINS) $(PATHS)/margins.txt

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each bad input must make its check report a miss and fail.
# $(1) case, $(2) script, $(3) environment, $(4) start of the miss that it
# must report (optional), $(5) tool (optional)
define failing_case
	@mkdir -p $(CHECKS)/cases
	@if $(3) $(or $(5),$(CHECK_TOOL)) $(2) > $(CHECKS)/cases/$(1).log 2>&1; then \
	    echo "$(1): check passed a bad input"; exit 1; \
	elif ! grep -q '^MISS$(if $(strip $(4)),  $(strip $(4)))' $(CHECKS)/cases/$(1).log; then \
	    tail -5 $(CHECKS)/cases/$(1).log; echo "$(1): check stopped without a finding"; exit 1; \
	else grep '^MISS' $(CHECKS)/cases/$(1).log; echo "$(1): fails as it must"; fi
endef

# The floorplan cases of the ten-slot derivative, whose map queue is in the
# north band, read its placed layout with the layout tool, as
# check-floorplan does.
SLOTS10_FLOORPLAN_DEF ?= $(SLOTS10)/place_detail/xre.def
SLOTS10_CASE_ENV       = CHECK_DEF=$(SLOTS10_FLOORPLAN_DEF) FLOW_GRADE=$(SLOTS10_SETTINGS)
FLOORPLAN_TOOL         = taskset -c $(CHECK_CPUS) $(LAYOUT) -exit

.PHONY: check-targets-cases
check-targets-cases: $(FLOW)/floorplan/xre.def $(FINAL).gds $(VIEWS)/xre.lef $(MODEL_VIEWS) $(PATHS)/signoff_match.txt \
    $(SLOTS10_FLOORPLAN_DEF)
	$(call failing_case,scan_skipped_flop,scripts/scan_shift.tcl, \
	    CHECK_NETLIST=$(FINAL).v CHECK_WORK=$(CHECKS)/cases/scan CHECK_EDIT=tests/cases/scan_skipped_flop.tcl)
	$(call failing_case,scan_inverted_stage,scripts/scan_shift.tcl, \
	    CHECK_NETLIST=$(FINAL).v CHECK_WORK=$(CHECKS)/cases/scan CHECK_EDIT=tests/cases/scan_inverted_stage.tcl)
	$(call failing_case,scan_ends_on_synchronizer,scripts/scan_shift.tcl, \
	    CHECK_NETLIST=$(FINAL).v CHECK_WORK=$(CHECKS)/cases/scan CHECK_EDIT=tests/cases/scan_ends_on_synchronizer.tcl)
	@rm -f $(CHECKS)/cases/clock_late_sram.spef
	$(call failing_case,clock_late_sram,scripts/clock_tree.tcl, \
	    CHECK_DEF=$(FINAL).def CHECK_CORNER=slow CHECK_MODE=func CHECK_PARASITICS=$(CHECKS)/cases/clock_late_sram.spef \
	    CHECK_REPORT=$(CHECKS)/cases/clock_late_sram.rpt CHECK_EDIT=tests/cases/clock_late_sram.tcl)
	$(call failing_case,clock_slew_limit,scripts/clock_tree.tcl, \
	    CHECK_DEF=$(FINAL).def CHECK_CORNER=slow CHECK_MODE=func CHECK_PARASITICS=$(CHECKS)/clock/xre.spef \
	    CHECK_REPORT=$(CHECKS)/cases/clock_slew_limit.rpt CHECK_SDC=tests/cases/clock_slew_limit.sdc)
	$(call failing_case,utilization_sram_removed,scripts/utilization_vt.tcl, \
	    CHECK_DEF=$(FLOW)/floorplan/xre.def CHECK_STAGE=floorplan CHECK_EDIT=tests/cases/utilization_sram_removed.tcl)
	$(call failing_case,vt_slvt_heavy,scripts/utilization_vt.tcl, \
	    CHECK_DEF=$(FINAL).def CHECK_STAGE=final CHECK_EDIT=tests/cases/vt_slvt_heavy.tcl)
	@for case in $(ABSTRACT_CASES); do \
	    bad=$(CHECKS)/cases/abstract_$$case; \
	    python3 tests/cases/abstract_$$case.py $(VIEWS)/xre.lef $$bad.lef || exit 1; \
	    if $(ABSTRACT_CHECK) --lef $$bad.lef > $$bad.log 2>&1; then \
	        echo "abstract_$$case: check passed a bad input"; exit 1; \
	    elif ! grep -q '^MISS' $$bad.log; then \
	        tail -5 $$bad.log; echo "abstract_$$case: check stopped without a finding"; exit 1; \
	    else grep '^MISS' $$bad.log | head -3; echo "abstract_$$case: fails as it must"; fi; \
	done
	@for case in $(RELEASE_CASES); do \
	    bad=$(CHECKS)/cases/release_$$case; \
	    python3 tests/cases/abstract_$$case.py $(RELEASE_LEF) $$bad.lef || exit 1; \
	    if $(RELEASE_CHECK) --lef $$bad.lef > $$bad.log 2>&1; then \
	        echo "release_$$case: comparison passed a bad input"; exit 1; \
	    elif ! grep -q '^MISS' $$bad.log; then \
	        tail -5 $$bad.log; echo "release_$$case: comparison stopped without a finding"; exit 1; \
	    else grep '^MISS' $$bad.log | head -3; echo "release_$$case: fails as it must"; fi; \
	done
	$(call failing_case,hold_buffers_added,scripts/check_hold_buffers.tcl, \
	    CHECK_DEF=$(FINAL).def CHECK_EDIT=tests/cases/hold_buffers_added.tcl)
	$(call failing_case,hold_buffers_sram_limit,scripts/check_hold_buffers.tcl, \
	    CHECK_DEF=$(FINAL).def CHECK_SRAM_LIMIT=0,SRAM input pins)
	$(call failing_case,floorplan_map_queue_south,scripts/check_floorplan.tcl, \
	    $(SLOTS10_CASE_ENV) CHECK_EDIT=tests/cases/floorplan_map_queue_south.tcl,map queue flush,$(FLOORPLAN_TOOL))
	$(call failing_case,floorplan_band_height,scripts/check_floorplan.tcl, \
	    $(SLOTS10_CASE_ENV) CHECK_EDIT=tests/cases/floorplan_band_height.tcl,bands,$(FLOORPLAN_TOOL))
	$(call failing_case,floorplan_ingress_shifted,scripts/check_floorplan.tcl, \
	    $(SLOTS10_CASE_ENV) CHECK_EDIT=tests/cases/floorplan_ingress_shifted.tcl,ingress pins,$(FLOORPLAN_TOOL))
	$(call failing_case,models_shifted_arc,scripts/check_models.tcl, \
	    $(MODEL_ENV) MODEL_WORK=$(CHECKS)/cases/models_shifted_arc MODEL_EDIT=tests/cases/models_shifted_arc.tcl)
	$(call failing_case,models_slow_as_fast,scripts/check_models.tcl, \
	    $(MODEL_ENV) MODEL_WORK=$(CHECKS)/cases/models_slow_as_fast MODEL_EDIT=tests/cases/models_slow_as_fast.tcl)
	@rm -rf $(CHECKS)/cases/paths && cp -r $(PATHS) $(CHECKS)/cases/paths
	@python3 tests/cases/paths_shifted_signoff.py $(PATHS_SIGNOFF) $(CHECKS)/cases/paths_signoff
	@if python3 scripts/timing_paths.py $(CHECKS)/cases/paths_signoff $(CHECKS)/cases/paths \
	    > $(CHECKS)/cases/paths_shifted_signoff.log 2>&1; then \
	    echo "paths_shifted_signoff: check passed a bad input"; exit 1; fi
	@grep '^MISS  worst slack differs' $(CHECKS)/cases/paths_shifted_signoff.log && echo "paths_shifted_signoff: fails as it must"
	$(call failing_case,eco_paths_no_cell,scripts/eco_paths.tcl, \
	    ECO_DEF=$(STOP)/final/xre.def ECO_SIGNOFF=$(STOP_SIGNOFF) ECO_CORNER=SS ECO_CELLS=no_such_cell_* \
	    ECO_REPORT=$(CHECKS)/cases/eco_paths_no_cell.rpt)
	@for case in $(PIN_CASES); do \
	    if python3 scripts/pin_table.py tests/cases/$$case.def > $(CHECKS)/cases/$$case.log 2>&1; \
	    then echo "$$case: check passed a bad input"; exit 1; fi; \
	    grep MISS $(CHECKS)/cases/$$case.log || { tail -5 $(CHECKS)/cases/$$case.log; exit 1; }; \
	    echo "$$case: fails as it must"; \
	done

# ------------------------------------------------------------------------------
# Spare-cell islands
# ------------------------------------------------------------------------------

SPARES       ?= build/spares
SPARES_START  = $(SPARES)/place_global/xre.def

# The final layout against the islands as created at global placement, and
# for CI the legalized placement, since registers may still overlap the
# SRAMs after global placement
.PHONY: check-spares check-spares-placed check-spares-cases
check-spares check-spares-placed check-spares-cases: CHECK_LOGS = $(SPARES)/logs

check-spares: $(SPARES)/final/xre.def $(SPARES_START)
	$(call run_check,check_spares,$<,scripts/check_spares.tcl,CHECK_DEF=$< CHECK_START=$(SPARES_START))

check-spares-placed: $(SPARES)/place_detail/xre.def $(SPARES_START)
	$(call run_check,check_spares_placed,$<,scripts/check_spares.tcl,CHECK_DEF=$< CHECK_START=$(SPARES_START))

# Each bad input must make the check fail with a miss of its own item.
SPARES_CASES := island_missing_cell:island island_too_far:row pclk_flops_on_clk:pclk \
                input_untied:tie flop_gated:flop moved:identity

check-spares-cases: $(SPARES)/place_detail/xre.def $(SPARES_START)
	@mkdir -p $(CHECK_LOGS)
	@for pair in $(SPARES_CASES); do \
	    case=spares_$${pair%%:*}; item=$${pair#*:}; log=$(CHECK_LOGS)/case_$$case.log; \
	    if CHECK_DEF=$< CHECK_START=$(SPARES_START) CHECK_EDIT=tests/cases/$$case.tcl \
	        $(RUN) $(LAYOUT) -exit scripts/check_spares.tcl > $$log 2>&1; \
	    then echo "$$case: check passed a bad input"; exit 1; \
	    elif ! grep -q "^MISS  $$item" $$log; then tail -5 $$log; echo "$$case: check stopped without a $$item miss"; exit 1; \
	    else grep "^MISS  $$item" $$log | head -3; echo "$$case: fails as it must"; fi; \
	done

# The layout of a metal-only change on the islands, with the spares that its
# stage lists as used. Each bad list, one used spare left out and one unused
# spare added, must fail.
SPARES_USED_DEF ?= build/stop_status/final/xre.def
SPARES_USED     ?= build/stop_status/eco/spares_used.tsv

.PHONY: check-spares-used check-spares-used-cases
check-spares-used check-spares-used-cases: CHECK_LOGS = $(dir $(SPARES_USED))logs

check-spares-used:
	$(call run_check,check_spares_used,$(SPARES_USED_DEF),scripts/check_spares.tcl,CHECK_DEF=$(SPARES_USED_DEF) CHECK_START=$(SPARES_START) CHECK_USED=$(SPARES_USED))

check-spares-used-cases:
	@mkdir -p $(CHECK_LOGS)
	grep -v '^#' $(SPARES_USED) | sed 1d > $(CHECK_LOGS)/used_unlisted.tsv
	cp $(SPARES_USED) $(CHECK_LOGS)/used_idle.tsv
	printf 'spare_01_inv_a\tnone\tinv_a\tnone\n' >> $(CHECK_LOGS)/used_idle.tsv
	@for pair in unlisted:tie idle:used; do \
	    case=$${pair%%:*}; item=$${pair#*:}; log=$(CHECK_LOGS)/case_used_$$case.log; \
	    if CHECK_DEF=$(SPARES_USED_DEF) CHECK_START=$(SPARES_START) CHECK_USED=$(CHECK_LOGS)/used_$$case.tsv \
	        $(RUN) $(LAYOUT) -exit scripts/check_spares.tcl > $$log 2>&1; \
	    then echo "used_$$case: check passed a bad input"; exit 1; \
	    elif ! grep -q "^MISS  $$item" $$log; then tail -5 $$log; echo "used_$$case: check stopped without a $$item miss"; exit 1; \
	    else grep "^MISS  $$item" $$log | head -3; echo "used_$$case: fails as it must"; fi; \
	done

# ------------------------------------------------------------------------------
# Mask layers of a metal-only ECO
# ------------------------------------------------------------------------------

# Release 1.4 reuses every base-layer mask of release 1.3 and may change M2
# to M4 and V1 to V3 only. Neither layout is rebuilt here, since a rebuild
# from later scripts would no longer be the released one: a missing layout
# fails the check instead.
MASKS_BEFORE ?= $(SPARES)/final/xre.gds
MASKS_AFTER  ?= build/stop_status/final/xre.gds
MASKS        ?= build/checks_status
MASKS_CHECK   = taskset -c $(CHECK_CPUS) python3 scripts/compare_masks.py --platform $(PLATFORM) --threads 2

.PHONY: check-masks check-masks-cases
check-masks:
	@mkdir -p $(MASKS)
	$(MASKS_CHECK) --before $(MASKS_BEFORE) --after $(MASKS_AFTER) > $(MASKS)/masks.txt 2>&1 \
	    || (grep -vE '^(before|after|$$)' $(MASKS)/masks.txt | tail -40; exit 1)
	grep -vE '^(before|after|$$)' $(MASKS)/masks.txt

# Each bad copy of the released layout must fail with a miss of its layer.
MASKS_CASES := moved_base:7/0 moved_m5:50/0

check-masks-cases:
	@mkdir -p $(MASKS)/cases
	@for pair in $(MASKS_CASES); do \
	    case=masks_$${pair%%:*}; layer=$${pair#*:}; bad=$(MASKS)/cases/$$case; \
	    taskset -c $(CHECK_CPUS) python3 tests/cases/$$case.py $(MASKS_BEFORE) $$bad.gds || exit 1; \
	    if $(MASKS_CHECK) --before $(MASKS_BEFORE) --after $$bad.gds > $$bad.txt 2>&1; \
	    then echo "$$case: check passed a bad input"; exit 1; \
	    elif ! grep -q "^MISS  $$layer " $$bad.txt || [ "$$(tail -1 $$bad.txt)" != FAIL ]; \
	    then tail -5 $$bad.txt; echo "$$case: check stopped without a $$layer miss"; exit 1; \
	    else grep '^MISS' $$bad.txt; echo "$$case: fails as it must"; fi; \
	done

# Nets of a metal-only ECO: every net whose pins or wiring changed must be
# one that the stage's plan names. A plan with its first join left out
# must fail.
NETS_BEFORE ?= $(SPARES)/final/xre.def
NETS_AFTER  ?= build/stop_status/final/xre.def
NETS_PLAN   ?= build/stop_status/eco/plan.tsv
NETS_CHECK   = taskset -c $(CHECK_CPUS) python3 scripts/compare_nets.py

.PHONY: check-nets check-nets-cases
check-nets:
	@mkdir -p $(MASKS)
	$(NETS_CHECK) --plan $(NETS_PLAN) $(NETS_BEFORE) $(NETS_AFTER) > $(MASKS)/nets.txt 2>&1 \
	    || (grep -E 'MISS|ERROR' $(MASKS)/nets.txt | head -20; tail -2 $(MASKS)/nets.txt; exit 1)
	tail -2 $(MASKS)/nets.txt

check-nets-cases:
	@mkdir -p $(MASKS)/cases
	awk '/^join/ && !dropped { dropped = 1; next } { print }' $(NETS_PLAN) > $(MASKS)/cases/plan_join_dropped.tsv
	@if $(NETS_CHECK) --plan $(MASKS)/cases/plan_join_dropped.tsv $(NETS_BEFORE) $(NETS_AFTER) > $(MASKS)/cases/nets.txt 2>&1; \
	then echo "nets_join_dropped: check passed a bad input"; exit 1; \
	elif ! grep -q '^MISS  .* outside the plan' $(MASKS)/cases/nets.txt; then tail -3 $(MASKS)/cases/nets.txt; echo "nets_join_dropped: no miss"; exit 1; \
	else grep '^MISS' $(MASKS)/cases/nets.txt; echo "nets_join_dropped: fails as it must"; fi
