# ==============================================================================
# stop_status_sim.mk    Bench runs of the STOPPED revision
# ==============================================================================

STATUS_SIM_RUNS  ?= $(SIM_STOP_RUNS) stop_status
STATUS_SIM_BUILD ?= $(STATUS)/tb

# A netlist named on the command line wins, as with sim-stop-gates
STATUS_SIM_GATES ?= $(if $(filter command line,$(origin SIM_STOP_GATES)),$(SIM_STOP_GATES),$(STATUS)/final/xre.v)

STATUS_SIM = SIM_STOP_ROOT=$(STATUS_SRC) SIM_STOP_BUILD=$(STATUS_SIM_BUILD) SIM_PERIOD_NS=$(STATUS_PERIOD) \
             SIM_RUNS= SIM_STOP_RUNS="$(STATUS_SIM_RUNS)"

# ------------------------------------------------------------------------------
# Stop runs on the copy's RTL, and on its netlist from three random starts
# ------------------------------------------------------------------------------

.PHONY: status-sim status-sim-gates
status-sim:
	$(MAKE) sim-stop $(STATUS_SIM)

status-sim-gates:
	test -f $(STATUS_SIM_GATES) || { echo "FAIL no netlist $(STATUS_SIM_GATES)"; exit 1; }
	$(MAKE) -j3 sim-stop-gates $(STATUS_SIM) SIM_STOP_GATES=$(STATUS_SIM_GATES)
