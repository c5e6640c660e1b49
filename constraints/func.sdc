# ==============================================================================
# func.sdc    Functional mode constraints
# ==============================================================================

set clk_period   909
set pclk_period  5000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Functional logic only: the scan multiplexers are held on the data input.
set_case_analysis 0 [get_ports scan_en]

source constraints/xre.sdc
