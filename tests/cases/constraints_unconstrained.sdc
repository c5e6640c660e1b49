# ==============================================================================
# constraints_unconstrained.sdc    Clocks without port budgets
# ==============================================================================

create_clock -name clk  -period 909  [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_case_analysis 0 [get_ports scan_en]
