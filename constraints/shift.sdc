# ==============================================================================
# shift.sdc    Scan shift mode constraints
# ==============================================================================

set clk_period   10000
set pclk_period  10000
set scan_budget  3000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Shift only: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/xre.sdc
