# ----------------------------------------------------------------
# sim.mk : testbench builds and runs, Verilator and Poppy
# ----------------------------------------------------------------

# ================================================================
# Settings
# ================================================================

SIM_BUILD        ?= build/tb
SIM_JOBS         ?= 4
SIM_CPUS         ?=
SIM_PERIOD_NS    ?= 0.909
SIM_RANDOM_SEEDS ?= 11 23 47
SIM_XCHECK_RUN   ?= reset_pclk
SIM_RANDOM_RUN   ?= reset_both

SIM_RUNS := workload four_first four_last collide host backpressure errors remap apb \
            reset_clk reset_pclk reset_both

# Runs of the sweep-stop bench, which only the ECO's patched copy holds
SIM_STOP_RUNS := stop_cases stop_reset stop_epoch_first stop_epoch_inflight stop_bounds stop_limits
SIM_STOP_ROOT   := build/sweep_stop/src
SIM_STOP_BUILD  ?= build/sweep_stop/tb
SIM_STOP_GATES  ?= build/sweep_stop/final/xre.v
SIM_STOP_STARTS ?= 2 11 23

# Builds and runs keep to the CPUs listed, when a list is given
SIM_RUN := $(if $(SIM_CPUS),taskset -c $(SIM_CPUS))

# Source root of the RTL, bench and model, the project itself unless a
# patched copy is named. Files of its design.json are taken relative to it,
# and a path that already leads into it is kept. Macro and cell models
# always come from the project.
SIM_ROOT ?= .
sim_at    = $(if $(filter .,$(SIM_ROOT)),$(1),$(addprefix $(SIM_ROOT)/,$(1)))

# RTL in the order of design.json, macro and cell models after it
SIM_RTL    := $(shell python3 -c 'import json, os, sys; root = sys.argv[1]; \
                files = json.load(open(os.path.join(root, "design.json")))["files"]; \
                print(" ".join(f if root == "." or f.startswith(root + "/") else os.path.join(root, f) for f in files))' \
                $(SIM_ROOT) 2>/dev/null || ls $(call sim_at,rtl/*.sv))
SIM_MODELS := $(wildcard sim/macros/*.v sim/macros/*.sv) $(wildcard sim/cells/*.v sim/cells/*.sv)
SIM_BENCH  := $(call sim_at,model/xre_model_pkg.sv tb/xre_tb.sv)
SIM_FILES  := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

SIM_VERILATOR := $(SIM_BUILD)/verilator/Vxre_tb
SIM_LOGS      := $(SIM_BUILD)/logs

# A run passes when its last line, the simulators' closing reports aside,
# is BENCH PASS
define sim_verdict
grep -v -e '^- ' -e '^poppy: ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' || { echo "FAIL $(1)"; exit 1; }
endef

# Runs $(SIM_RUNS) on one bench binary, with its log prefix and plusargs
define sim_run_list
mkdir -p $(SIM_LOGS)
status=0; start=$$(date +%s); \
for run in $(SIM_RUNS); do \
  begin=$$(date +%s.%N); \
  $(SIM_RUN) $(1) +test=$$run +period_ns=$(SIM_PERIOD_NS) $(3) > $(SIM_LOGS)/$(2)-$$run.log 2>&1; \
  took=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
  if grep -v '^- ' $(SIM_LOGS)/$(2)-$$run.log | tail -n 1 | grep -qx 'BENCH PASS'; \
  then printf 'PASS %-20s %6.1f s\n' $$run $$took; else printf 'FAIL %-20s %6.1f s\n' $$run $$took; status=1; fi; \
  grep -e '^FIGURE' -e '^CASE .*FAIL' $(SIM_LOGS)/$(2)-$$run.log || true; \
done; \
echo "runs took $$(( $$(date +%s) - start )) s"; \
exit $$status
endef

.PHONY: sim sim-build sim-verilator sim-rtl sim-gates sim-stop sim-stop-gates sim-poppy sim-random-start \
        sim-xcheck sim-clean

sim: sim-verilator sim-poppy sim-random-start sim-xcheck

# ================================================================
# Verilator, as the sign-off builds the bench
# ================================================================

sim-build: $(SIM_VERILATOR)

$(SIM_VERILATOR): $(SIM_FILES) $(call sim_at,design.json)
	mkdir -p $(SIM_BUILD)/verilator
	$(SIM_RUN) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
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

# The runs of $(SIM_RUNS) on the RTL of $(SIM_ROOT), each with its time
sim-rtl: $(SIM_VERILATOR)
	$(call sim_run_list,$(SIM_VERILATOR),rtl)

# ================================================================
# Gate level, Verilator with zero-delay cell models
# ================================================================

# The netlist runs with the kit's cell models and the project's macro
# models, without delays, from a random start of every flop, memory and
# unset bench variable. The kit ships models of its RVT cells only, so the
# LVT and SLVT cells take copies of them under their own names. Filler,
# tap and decap cells have no ports and are left out.
SIM_NETLIST     ?= build/flow/final/xre.v
SIM_GATE_BUILD  ?= $(SIM_BUILD)/gates
SIM_GATE_STARTS ?= 2
SIM_CELL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_FILES  := $(addprefix $(SIM_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                     OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
SIM_GATE_MODELS := $(wildcard sim/macros/*.v sim/macros/*.sv)
SIM_GATE_BIN    := $(SIM_GATE_BUILD)/verilator/Vxre_tb

# Flops and clock gates replace the kit's sequential models. Verilator runs
# their UDP tables about 300 times slower, and the 1.1 netlist rebuilt only
# zero rows with them. Each model is made for the names the netlist uses.
define sim_seq_models
module SDFH_CELL (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module DFFHQN_CELL (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
module DFFASRHQN_CELL (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
module ICG_CELL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
endef

# The path of the netlist is kept too, so that naming another netlist, even
# an older file, rebuilds the bench
.PHONY: sim-netlist-name
$(SIM_GATE_BUILD)/netlist.name: sim-netlist-name
	@mkdir -p $(@D)
	@echo '$(abspath $(SIM_NETLIST))' | cmp -s - $@ || echo '$(abspath $(SIM_NETLIST))' > $@

$(SIM_GATE_BUILD)/netlist.v: $(SIM_NETLIST) $(SIM_GATE_BUILD)/netlist.name
	mkdir -p $(SIM_GATE_BUILD)
	grep -v -E '^ *(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$' $< > $@

$(SIM_GATE_BUILD)/cells.v: $(SIM_CELL_FILES) $(SIM_GATE_BUILD)/netlist.v
	$(file > $(SIM_GATE_BUILD)/sequential.v,$(sim_seq_models))
	for vt in R L SL; do \
	  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(SIM_CELL_FILES); \
	done > $@
	for cell in $$(grep -o -E '^ *(SDFH|DFFHQN|DFFASRHQN|ICG)x[0-9A-Za-z]+_ASAP7_75t_[A-Z]+ ' \
	               $(SIM_GATE_BUILD)/netlist.v | sort -u); do \
	  family=$${cell%%x*}; \
	  awk -v family="$$family" -v cell="$$cell" \
	    '$$1 == "module" && $$2 == family "_CELL" { keep = 1; sub(family "_CELL", cell) } keep { print } $$1 == "endmodule" { keep = 0 }' \
	    $(SIM_GATE_BUILD)/sequential.v; \
	done >> $@

$(SIM_GATE_BIN): $(SIM_GATE_BUILD)/cells.v $(SIM_GATE_MODELS) $(SIM_BENCH)
	mkdir -p $(SIM_GATE_BUILD)/verilator
	$(SIM_RUN) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	  --top-module xre_tb -Mdir $(SIM_GATE_BUILD)/verilator -j $(SIM_JOBS) \
	  $(SIM_GATE_MODELS) $(SIM_GATE_BUILD)/cells.v $(SIM_GATE_BUILD)/netlist.v $(SIM_BENCH) \
	  > $(SIM_GATE_BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 40 $(SIM_GATE_BUILD)/verilator/build.log; exit 1; }

# One list of runs for each random start, with its own logs
SIM_GATE_START_RUNS := $(addprefix sim-gates-start,$(SIM_GATE_STARTS))

.PHONY: $(SIM_GATE_START_RUNS)
$(SIM_GATE_START_RUNS): sim-gates-start%: $(SIM_GATE_BIN)
	@echo "random start $*"
	$(call sim_run_list,$(SIM_GATE_BIN),gates-start$*,+verilator+rand+reset+2 +verilator+seed+$*)

sim-gates: $(SIM_GATE_START_RUNS)

# ================================================================
# Sweep-stop ECO, the patched copy's RTL and the ECO netlist
# ================================================================

# Every run of the 1.1 bench and the stop runs, on a build of their own
sim-stop: $(SIM_STOP_ROOT)/design.json
	$(MAKE) sim-rtl SIM_ROOT=$(SIM_STOP_ROOT) SIM_BUILD=$(SIM_STOP_BUILD) \
	  SIM_RUNS="$(SIM_RUNS) $(SIM_STOP_RUNS)"

# Every random start runs to its end, and with -j the starts run side by
# side, each start's lines printed together
sim-stop-gates: $(SIM_STOP_ROOT)/design.json
	$(MAKE) -k --output-sync=target sim-gates SIM_ROOT=$(SIM_STOP_ROOT) SIM_BUILD=$(SIM_STOP_BUILD) \
	  SIM_NETLIST=$(SIM_STOP_GATES) SIM_GATE_STARTS="$(SIM_STOP_STARTS)" SIM_RUNS="$(SIM_RUNS) $(SIM_STOP_RUNS)"

# ================================================================
# Poppy, four states
# ================================================================

$(SIM_BUILD)/files.f: $(SIM_FILES) $(call sim_at,design.json)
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
