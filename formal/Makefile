# =============================================================================
# Makefile
# Bank forwarding, sweep-stop and CTRL write proofs with their failing checks
# =============================================================================

WORK := ../build/formal

.PHONY: prove broken stop stop-broken stop-copy

prove:
	mkdir -p $(WORK)
	sby -f -d $(WORK)/bank_forward_prove bank_forward.sby prove

# The bank without its forwarding mux must give a counterexample.
broken:
	mkdir -p $(WORK)
	sed 's/(forward_q ? result_q : read_data_q)/read_data_q/' ../rtl/xre_bank.sv > $(WORK)/xre_bank_broken.sv
	! cmp -s ../rtl/xre_bank.sv $(WORK)/xre_bank_broken.sv
	sby -f -d $(WORK)/bank_forward_broken bank_forward.sby broken

# -----------------------------------------------------------------------------
# Sweep stop on the patched walker
# -----------------------------------------------------------------------------

STOP_WORK := $(WORK)/sweep_stop

# The patch also changes the top and the register file, so both are copied
# with the walker for it to apply.
stop-copy:
	rm -rf $(STOP_WORK)/rtl
	mkdir -p $(STOP_WORK)/rtl
	cp ../rtl/xre.sv ../rtl/xre_cdc.sv ../rtl/xre_walker.sv $(STOP_WORK)/rtl/
	patch -p1 -s -d $(STOP_WORK) < ../eco/sweep_stop/rtl.patch
	grep -q 'sweep_stop' $(STOP_WORK)/rtl/xre_walker.sv

stop: stop-copy
	sby -f -d $(STOP_WORK)/prove sweep_stop.sby prove
	sby -f -d $(STOP_WORK)/cover sweep_stop.sby cover

# A STOP that only clears the pending sweep must give a counterexample.
stop-broken: stop-copy
	sed 's/sweep_left = sweep_pending & ~sweep_stop;/sweep_left = sweep_pending;/' $(STOP_WORK)/rtl/xre_walker.sv > $(STOP_WORK)/xre_walker_broken.sv
	! cmp -s $(STOP_WORK)/rtl/xre_walker.sv $(STOP_WORK)/xre_walker_broken.sv
	sby -f -d $(STOP_WORK)/broken sweep_stop.sby broken

# -----------------------------------------------------------------------------
# CTRL writes on the walker and the register file
# -----------------------------------------------------------------------------

CTRL_WORK := $(WORK)/ctrl_write

.PHONY: ctrl ctrl-broken ctrl-copy ctrl-fault-copy

# The whole RTL is copied and patched in release order, as the block is built.
ctrl-copy:
	rm -rf $(CTRL_WORK)/rtl
	mkdir -p $(CTRL_WORK)
	cp -r ../rtl $(CTRL_WORK)/rtl
	patch -p1 -s -d $(CTRL_WORK) < ../eco/sweep_stop/rtl.patch
	patch -p1 -s -d $(CTRL_WORK) < ../eco/stop_status/rtl.patch
	patch -p1 -s -d $(CTRL_WORK) < ../fixes/rtl.patch
	grep -q 'choice_enable = (register_write' $(CTRL_WORK)/rtl/xre_cdc.sv

ctrl: ctrl-copy
	sby -f -d $(CTRL_WORK)/prove ctrl_write.sby prove
	sby -f -d $(CTRL_WORK)/cover ctrl_write.sby cover

# A choice in the write cycle that takes ENABLE from before the write must
# give a counterexample.
ctrl-fault-copy:
	rm -rf $(CTRL_WORK)/fault/rtl
	mkdir -p $(CTRL_WORK)/fault
	cp -r ../rtl $(CTRL_WORK)/fault/rtl
	patch -p1 -s -d $(CTRL_WORK)/fault < ../eco/sweep_stop/rtl.patch
	patch -p1 -s -d $(CTRL_WORK)/fault < ../eco/stop_status/rtl.patch
	patch -p1 -s -d $(CTRL_WORK)/fault < ../tests/cases/fault_fix_ctrl.patch
	grep -q 'choice_enable = cfg_enable;' $(CTRL_WORK)/fault/rtl/xre_cdc.sv

ctrl-broken: ctrl-fault-copy
	sby -f -d $(CTRL_WORK)/broken ctrl_write.sby broken
