# ==============================================================================
# place_detail.tcl    Electrical repair, timing repair and legal placement
# ==============================================================================

source flow/config.tcl
source flow/padding.tcl

read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
free_scan_enable
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, so the port sees one
# known load and its wire to the logic is driven. repair_design also builds
# the buffer trees of scan_en and the ready inputs.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin $place_setup_margin

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

apply_placement_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports [file dirname $::env(FLOW_OUT)]/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
