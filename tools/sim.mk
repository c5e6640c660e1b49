# ----------------------------------------------------------------
# sim.mk : testbench builds and runs, Verilator and Poppy
# ----------------------------------------------------------------

# ================================================================
# Settings
# ================================================================

SIM_BUILD        ?= build/tb
SIM_JOBS         ?= 4
SIM_PERIOD_NS    ?= 0.909
SIM_RANDOM_SEEDS ?= 11 23 47
SIM_XCHECK_RUN   ?= reset_pclk
SIM_RANDOM_RUN   ?= reset_both

SIM_RUNS := workload four_first four_last collide host backpressure errors remap apb \
            reset_clk reset_pclk reset_both

# RTL in the order of design.json, macro and cell models after it
SIM_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
                2>/dev/null || ls rtl/*.sv)
SIM_MODELS := $(wildcard sim/macros/*.v sim/macros/*.sv) $(wildcard sim/cells/*.v sim/cells/*.sv)
SIM_BENCH  := model/xre_model_pkg.sv tb/xre_tb.sv
SIM_FILES  := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

SIM_VERILATOR := $(SIM_BUILD)/verilator/Vxre_tb
SIM_LOGS      := $(SIM_BUILD)/logs

# A run passes when its last line, the simulators' closing reports aside,
# is BENCH PASS
define sim_verdict
grep -v -e '^- ' -e '^poppy: ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' || { echo "FAIL $(1)"; exit 1; }
endef

.PHONY: sim sim-build sim-verilator sim-poppy sim-random-start sim-xcheck sim-clean

sim: sim-verilator sim-poppy sim-random-start sim-xcheck

# ================================================================
# Verilator, as the sign-off builds the bench
# ================================================================

sim-build: $(SIM_VERILATOR)

$(SIM_VERILATOR): $(SIM_FILES) design.json
	mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --top-module xre_tb -Mdir $(SIM_BUILD)/verilator -j $(SIM_JOBS) \
	  $(SIM_FILES) > $(SIM_BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 40 $(SIM_BUILD)/verilator/build.log; exit 1; }

sim-verilator: $(SIM_VERILATOR)
	mkdir -p $(SIM_LOGS)
	status=0; start=$$(date +%s); \
	for run in $(SIM_RUNS); do \
	  $(SIM_VERILATOR) +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_LOGS)/verilator-$$run.log 2>&1; \
	  if grep -v '^- ' $(SIM_LOGS)/verilator-$$run.log | tail -n 1 | grep -qx 'BENCH PASS'; \
	  then echo "PASS $$run"; else echo "FAIL $$run"; status=1; fi; \
	  grep '^FIGURE' $(SIM_LOGS)/verilator-$$run.log || true; \
	done; \
	echo "runs took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ================================================================
# Poppy, four states
# ================================================================

$(SIM_BUILD)/files.f: $(SIM_FILES) design.json
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_FILES) > $@

sim-poppy: $(SIM_BUILD)/files.f
	mkdir -p $(SIM_LOGS)
	status=0; \
	for run in $(SIM_RUNS); do \
	  poppy sim -f $(SIM_BUILD)/files.f --top xre_tb --threads $(SIM_JOBS) \
	    +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_LOGS)/poppy-$$run.log 2>&1; \
	  if [ $$? -eq 0 ] && grep -v '^poppy: ' $(SIM_LOGS)/poppy-$$run.log | tail -n 1 | grep -qx 'BENCH PASS'; \
	  then echo "PASS $$run"; else echo "FAIL $$run"; status=1; fi; \
	done; \
	exit $$status

# Every flop and memory of the block starts from random two-state values
sim-random-start: $(SIM_BUILD)/files.f
	mkdir -p $(SIM_LOGS)
	for start in $(SIM_RANDOM_SEEDS); do \
	  poppy sim -f $(SIM_BUILD)/files.f --top xre_tb --threads $(SIM_JOBS) \
	    --two-state=random:$$start --two-state-module xre \
	    +test=$(SIM_RANDOM_RUN) +seed=$$start +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_LOGS)/poppy-random-$$start.log 2>&1 \
	    || { echo "FAIL random start $$start"; exit 1; }; \
	  $(call sim_verdict,$(SIM_LOGS)/poppy-random-$$start.log); \
	  echo "PASS random start $$start"; \
	done

# Four states from power-up; the bench fails on any unknown control
# output once its domain's reset has asserted
sim-xcheck: $(SIM_BUILD)/files.f
	mkdir -p $(SIM_LOGS)
	poppy sim -f $(SIM_BUILD)/files.f --top xre_tb --threads $(SIM_JOBS) \
	  +test=$(SIM_XCHECK_RUN) +period_ns=$(SIM_PERIOD_NS) > $(SIM_LOGS)/poppy-xcheck.log 2>&1 \
	  || { echo "FAIL four-state check"; exit 1; }
	$(call sim_verdict,$(SIM_LOGS)/poppy-xcheck.log)
	@echo "PASS four-state check"

sim-clean:
	rm -rf $(SIM_BUILD)
