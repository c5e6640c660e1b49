# ==============================================================================
# xre.sdc    Clocks, derates and port budgets of both modes
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 27                         [get_clocks clk]
set_clock_uncertainty -hold  8                          [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $pclk_period}] [get_clocks pclk]
set_clock_uncertainty -hold  8                          [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAMs have a typical view only, so they carry twice the derate of the cells.
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]
set_max_transition 150 [all_outputs]

# ------------------------------------------------------------------------------
# clk interfaces
# ------------------------------------------------------------------------------

set clk_edge [at_mean_arrival clk]

# ingress
set ingress_in  [get_ports {ing*_valid ing*_data[*] ing*_tag[*] ing*_last}]
set ingress_out [get_ports {ing*_ready}]
set_input_delay  {*}$clk_edge -max 365 $ingress_in
set_input_delay  {*}$clk_edge -min 0   $ingress_in
set_output_delay {*}$clk_edge -max 365 $ingress_out
set_output_delay {*}$clk_edge -min 0   $ingress_out

# host request
set host_in  [get_ports {hrq_valid hrq_data[*]}]
set host_out [get_ports {hrq_ready}]
set_input_delay  {*}$clk_edge -max 455 $host_in
set_input_delay  {*}$clk_edge -min 0   $host_in
set_output_delay {*}$clk_edge -max 455 $host_out
set_output_delay {*}$clk_edge -min 0   $host_out

# command
set command_in  [get_ports {cmd_ready}]
set command_out [get_ports {cmd_valid cmd_data[*]}]
set_input_delay  {*}$clk_edge -max 410 $command_in
set_input_delay  {*}$clk_edge -min 0   $command_in
set_output_delay {*}$clk_edge -max 410 $command_out
set_output_delay {*}$clk_edge -min 0   $command_out

# egress
set egress_in  [get_ports {eg_ready}]
set egress_out [get_ports {eg_valid eg_data[*] eg_last eg_crc_ok}]
set_input_delay  {*}$clk_edge -max 410 $egress_in
set_input_delay  {*}$clk_edge -min 0   $egress_in
set_output_delay {*}$clk_edge -max 410 $egress_out
set_output_delay {*}$clk_edge -min 0   $egress_out

# map update
set map_in  [get_ports {map_ready}]
set map_out [get_ports {map_valid map_data[*]}]
set_input_delay  {*}$clk_edge -max 500 $map_in
set_input_delay  {*}$clk_edge -min 0   $map_in
set_output_delay {*}$clk_edge -max 500 $map_out
set_output_delay {*}$clk_edge -min 0   $map_out

# scan chains 0 to 7, on the budget of the mode
set scan_clk_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$clk_edge -max $scan_budget $scan_clk_in
set_input_delay  {*}$clk_edge -min 0            $scan_clk_in
set_output_delay {*}$clk_edge -max $scan_budget $scan_clk_out
set_output_delay {*}$clk_edge -min 0            $scan_clk_out

# ------------------------------------------------------------------------------
# pclk interfaces
# ------------------------------------------------------------------------------

set pclk_edge [at_mean_arrival pclk]

# APB and interrupt
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay  {*}$pclk_edge -max 2500 $apb_in
set_input_delay  {*}$pclk_edge -min 0    $apb_in
set_output_delay {*}$pclk_edge -max 2500 $apb_out
set_output_delay {*}$pclk_edge -min 0    $apb_out

# scan chain 8
set scan_pclk_budget [expr {0.3 * $pclk_period}]
set_input_delay  {*}$pclk_edge -max $scan_pclk_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$pclk_edge -min 0                 [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_edge -max $scan_pclk_budget [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_edge -min 0                 [get_ports {scan_out[8]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n is asynchronous and reaches only the clear pins of its reset
# synchronizer, so its wire is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer releases rst_n on its own clock, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and reaches only the clear pins of its reset
# synchronizer, so its wire is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports presetn]
# The synchronizer releases presetn on its own clock, so no hold check applies.
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# Every crossing into pclk enters a two-flop synchronizer or a word held
# stable behind one, so its wire is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Every crossing into clk enters a two-flop synchronizer or a word held
# stable behind one, so its wire is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
