# ==============================================================================
# func_1300.sdc    Functional mode constraints of the 1.3 GHz grade
# ==============================================================================

set clk_period   769
set pclk_period  5000

# The port budgets, the scan ports' among them, stay as at 1.1 GHz, since the
# top level's wires and neighbours are no faster with this grade.
set scan_budget  272.7

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Functional logic only: the scan multiplexers are held on the data input.
set_case_analysis 0 [get_ports scan_en]

source constraints/xre.sdc
