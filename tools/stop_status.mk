# ==============================================================================
# stop_status.mk    Metal-only STOPPED ECO on the routed 1.3 layout
# ==============================================================================

STATUS          ?= build/stop_status
STATUS_SRC      := $(STATUS)/src
STATUS_SDC      := constraints/func.sdc
STATUS_PERIOD   := 0.909
STATUS_PATCHES  := $(STOP_PATCHES) eco/stop_status/rtl.patch eco/stop_status/bench.patch

# ------------------------------------------------------------------------------
# Patched copy: the 1.2 patches, then the STOPPED patches, at 909 ps
# ------------------------------------------------------------------------------

$(STATUS)/hash/src.sha: $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.sv) design.json $(STATUS_PATCHES) FORCE
	$(content_hash)

$(STATUS_SRC)/design.json: $(STATUS)/hash/src.sha
	rm -rf $(STATUS_SRC) && mkdir -p $(STATUS_SRC)
	cp -r rtl tb model $(STATUS_SRC)/
	for file in $(STATUS_PATCHES); do \
	    patch -d $(STATUS_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	python3 -c 'import json, sys; \
	    d = json.load(open("design.json")); root, period, sdc = sys.argv[1:4]; \
	    d["files"] = [root + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	    d["model"] = root + "/" + d["model"]; \
	    clk = [c for c in d["clocks"] if c["port"] == "clk"][0]; \
	    clk["period_ns"] = clk["target_ns"] = float(period); \
	    d["flow"]["sdc"] = [sdc]; \
	    json.dump(d, open(root + "/design.json", "w"), indent=2)' $(STATUS_SRC) $(STATUS_PERIOD) $(STATUS_SDC)

STATUS_RTL = $(addprefix $(STATUS_SRC)/,$(RTL))

.PHONY: status-src
status-src: $(STATUS_SRC)/design.json

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, the netlist that equivalence compares against
# ------------------------------------------------------------------------------

$(STATUS)/hash/synth.sha: $(STATUS)/hash/src.sha tools/synth.tcl $(SDC_ALL) FORCE
	$(content_hash)

$(STATUS)/synth/xre.v: $(STATUS)/hash/synth.sha $(STATUS_SRC)/design.json
	@mkdir -p $(@D) $(STATUS)/logs
	printf '%s\n' $(STATUS_RTL) > $(STATUS)/synth/files.f
	rm -rf $(STATUS)/synth/stages
	$(RUN) $(SYNTHESIS) tools/synth.tcl $(STATUS)/synth $(STATUS)/synth/files.f $(STATUS_SDC) \
	    > $(STATUS)/logs/synth.log 2>&1 || (tail -20 $(STATUS)/logs/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(STATUS)/logs/synth.log

.PHONY: status-synth
status-synth: $(STATUS)/synth/xre.v

# ------------------------------------------------------------------------------
# Metal-only change on the routed 1.3 layout
# ------------------------------------------------------------------------------

STATUS_START   := $(SPARES)/final/xre
STATUS_CHANGE  := eco/stop_status/change.tsv
STATUS_POINTS  := eco/stop_status/points.tsv
STATUS_LIBERTY := $(PLATFORM)/lib/NLDM/*SS*.lib*

$(STATUS)/hash/points.sha: $(STATUS_START).v $(STATUS_POINTS) scripts/eco_points.py FORCE
	$(content_hash)

$(STATUS)/eco/points.tsv: $(STATUS)/hash/points.sha
	@mkdir -p $(@D) $(STATUS)/logs
	$(RUN) python3 scripts/eco_points.py --netlist $(STATUS_START).v --liberty '$(STATUS_LIBERTY)' \
	    $(STATUS_POINTS) $@ > $(STATUS)/logs/eco_points.log 2>&1 || (tail -20 $(STATUS)/logs/eco_points.log; exit 1)
	cat $(STATUS)/logs/eco_points.log

$(STATUS)/hash/eco.sha: $(STATUS)/eco/points.tsv $(STATUS_START).def $(STATUS_CHANGE) flow/eco_metal.tcl \
    scripts/def_splice.py flow/config.tcl flow/settings.tcl $(SPARES_SETTINGS) $(SDC_ALL) FORCE
	$(content_hash)

STATUS_STEP = FLOW_IN=$(STATUS_START) FLOW_OUT=$(STATUS)/eco/xre FLOW_SDC=$(STATUS_SDC) FLOW_GRADE=$(SPARES_SETTINGS) \
              ECO_CHANGE_FILE=$(STATUS_CHANGE) ECO_POINTS=$(STATUS)/eco/points.tsv
STATUS_PLAN = --tech $(PLATFORM)/lef/asap7_tech_1x_201209.lef --plan $(STATUS)/eco/plan.tsv

$(STATUS)/eco/xre.def: $(STATUS)/hash/eco.sha
	@mkdir -p $(@D) $(STATUS)/logs
	ECO_STEP=change $(STATUS_STEP) \
	    $(LAYOUT_RUN) flow/eco_metal.tcl > $(STATUS)/logs/eco_change.log 2>&1 || (tail -20 $(STATUS)/logs/eco_change.log; exit 1)
	grep -E '^(group|used)' $(STATUS)/logs/eco_change.log
	$(RUN) python3 scripts/def_splice.py prune $(STATUS_PLAN) $(@D)/changed.def $(@D)/pruned.def
	ECO_STEP=route $(STATUS_STEP) $(LAYOUT_RUN) flow/eco_metal.tcl \
	    > $(STATUS)/logs/eco_route.log 2>&1 || (tail -20 $(STATUS)/logs/eco_route.log; exit 1)
	grep -E '^(join|violations)' $(STATUS)/logs/eco_route.log
	$(RUN) python3 scripts/def_splice.py splice $(STATUS_PLAN) $(@D)/pruned.def $(@D)/scratch.def $(@D)/eco.def
	ECO_STEP=final $(STATUS_STEP) $(LAYOUT_RUN) flow/eco_metal.tcl \
	    > $(STATUS)/logs/eco_final.log 2>&1 || (tail -20 $(STATUS)/logs/eco_final.log; exit 1)
	cat $(@D)/reports/eco_metal.rpt

$(eval $(call final_layout,$(STATUS),$(STATUS)/eco,$(STATUS_SDC)))

.PHONY: status-points status-eco status-final
status-points: $(STATUS)/eco/points.tsv
status-eco: $(STATUS)/eco/xre.def
status-final: $(STATUS)/final/xre.gds $(STATUS)/synth/xre.v

status-views: $(STATUS)/views/xre_slow.lib $(STATUS)/views/xre_fast.lib $(STATUS)/views/xre.lef
	cp $(STATUS)/final/xre.gds $(STATUS)/views/xre.gds
	ls $(STATUS)/views

status-image: $(STATUS)/final/xre_routed.png

.PHONY: status-views status-image status
status: status-final status-views status-image

# A close-up of the used spares and their nets
$(STATUS)/final/xre_eco.png: $(STATUS)/final/xre.gds scripts/eco_picture.tcl
	IMAGE_DEF=$(abspath $(STATUS)/final/xre.def) IMAGE_PNG=$(abspath $@) \
	    IMAGE_CELLS=$(abspath $(STATUS)/eco/spares_used.tsv) QT_QPA_PLATFORM=offscreen \
	    timeout 600 $(RUN) openroad -threads 1 -gui -no_init scripts/eco_picture.tcl \
	    > $(STATUS)/logs/image_eco.log 2>&1 || (tail -20 $(STATUS)/logs/image_eco.log; exit 1)
	grep wrote $(STATUS)/logs/image_eco.log

status-image: $(STATUS)/final/xre_eco.png

# ------------------------------------------------------------------------------
# Own checks of the ECO's layout
# ------------------------------------------------------------------------------

# Each new load's setup at SS and hold at FF, beside the cost of its master
# at the wire that the ECO added to its net
$(STATUS)/checks/new_paths.txt: $(STATUS)/final/xre.gds scripts/eco_paths_table.py scripts/spare_cost.tcl
	@mkdir -p $(@D)
	$(RUN) python3 scripts/eco_paths_table.py lengths --before $(STATUS_START).def --after $(STATUS)/final/xre.def \
	    --joins $(STATUS)/eco/joins.tsv $(@D)/lengths.tsv > $(@D)/lengths.txt
	SPARE_COST_DISTANCES="$$(cat $(@D)/lengths.txt)" $(RUN) openroad -threads 1 -no_init -exit scripts/spare_cost.tcl \
	    > $(@D)/cost.txt 2>&1 || (tail -20 $(@D)/cost.txt; exit 1)
	$(RUN) python3 scripts/eco_paths_table.py table --lengths $(@D)/lengths.tsv --report $(STATUS)/eco/reports/eco_metal.rpt \
	    --cost $(@D)/cost.txt --after $(STATUS)/final/xre.def $@.new && mv $@.new $@

.PHONY: status-paths
status-paths: $(STATUS)/checks/new_paths.txt
	cat $<

STATUS_CHECKS = FINAL_DIR=$(STATUS)/final FLOORPLAN_DEF=$(STATUS)/final/xre.def START_DEF=$(SPARES)/floorplan/xre.def \
                CHECK_LOGS=$(STATUS)/logs CHECKS=build/checks_status VIEWS=$(STATUS)/views PATHS_BUILD=$(STATUS) \
                FUNC_SDC=$(STATUS_SDC) SRAM_HOLD_LIMIT=708

# The rules, clock tree, scan shift, abstract and models of the ECO's
# layout, the pool with the used spares, its masks against release 1.3, the
# new paths, and the stop runs on the copy's RTL and netlist
.PHONY: status-checks
status-checks: status
	status=0; \
	    $(MAKE) -k check-rules check-floorplan check-targets check-hold-buffers $(STATUS_CHECKS) || status=1; \
	    $(MAKE) -k check-spares-used check-spares-used-cases check-masks check-masks-cases check-nets check-nets-cases status-paths || status=1; \
	    $(MAKE) status-sim || status=1; \
	    $(MAKE) status-sim-gates || status=1; \
	    $(MAKE) sim-xcheck SIM_ROOT=$(STATUS_SRC) SIM_BUILD=$(STATUS)/tb SIM_PERIOD_NS=$(STATUS_PERIOD) || status=1; \
	    exit $$status

# Committed copies of the ECO's timing models and picture; the abstract is
# the block's own
.PHONY: status-views-copy
status-views-copy: status-views status-image
	cmp $(STATUS)/views/xre.lef views/xre.lef
	cp $(STATUS)/views/xre_slow.lib views/xre_stop_status_slow.lib
	cp $(STATUS)/views/xre_fast.lib views/xre_stop_status_fast.lib
	cp $(STATUS)/final/xre_eco.png doc/xre_stop_status_eco.png

# Lock, design and bench of the ECO configuration on the patched copy
.PHONY: status-src-function
status-src-function: $(STATUS_SRC)/design.json
	signoff run signoff/xre_stop_status.toml --only lock,design,bench --out build/ci/signoff_status
