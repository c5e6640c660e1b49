# ==============================================================================
# route_detail.tcl    Detailed routing, fill and extracted timing
# ==============================================================================

set corners {slow fast}
source flow/config.tcl
source flow/clock_trunks.tcl

read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The trunk nets also get the clock layers as a range of their own, which
# the router keeps between two pins that stand close together.
set trunk_nets [clock_trunk_nets {clk pclk}]
source $::env(FLOW_TRUNK_LAYERS)
assign_trunk_spacing $trunk_nets $clock_layers
read_guides $::env(FLOW_IN).guide

set reports [file dirname $::env(FLOW_OUT)]/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Every gap in the rows is filled; the padding sites next to clock gates and
# wide cells take fill too.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_OUT).spef
}
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/route_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        > $reports/route_hold_$corner.rpt
    puts "corner $corner"
    report_checks -corner $corner -path_delay min_max -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_clock_skew > $reports/route_skew.rpt
report_clock_latency > $reports/route_latency.rpt
report_tns
report_design_area
