# ==============================================================================
# func.sdc    Functional mode constraints
# ==============================================================================

set clk_period   909
set pclk_period  5000

# The scan ports' functional budget is held in ps, as every other port's.
set scan_budget  272.7

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Functional logic only: the scan multiplexers are held on the data input.
set_case_analysis 0 [get_ports scan_en]

source constraints/xre.sdc
