# =============================================================================
# Makefile
# Bank forwarding proof and its failing check
# =============================================================================

WORK := ../build/formal

.PHONY: prove broken

prove:
	mkdir -p $(WORK)
	sby -f -d $(WORK)/bank_forward_prove bank_forward.sby prove

# The bank without its forwarding mux must give a counterexample.
broken:
	mkdir -p $(WORK)
	sed 's/(forward_q ? result_q : read_data_q)/read_data_q/' ../rtl/xre_bank.sv > $(WORK)/xre_bank_broken.sv
	! cmp -s ../rtl/xre_bank.sv $(WORK)/xre_bank_broken.sv
	sby -f -d $(WORK)/bank_forward_broken bank_forward.sby broken
