# ==============================================================================
# route_global.tcl    Global routing and repair on routed estimates
# ==============================================================================

set corners {slow fast}
source flow/config.tcl
source flow/clock_trunks.tcl
source flow/padding.tcl

read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set reports [file dirname $::env(FLOW_OUT)]/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Signals on M2 to M7 and clock trunks on M6 and M7. M8 and M9 hold only the
# grid, and the reserved M7 tracks carry routing blockages from the floorplan.
set_routing_layers -signal $signal_layers -clock $clock_layers

# The trunk nets also get the clock layers as a range of their own, which
# the router keeps between two pins that stand close together.
set trunk_nets [clock_trunk_nets {clk pclk}]
source $::env(FLOW_TRUNK_LAYERS)
assign_trunk_spacing $trunk_nets $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# global_route stops on any overflow, so detailed routing only ever starts
# from a clean global route.
global_route -congestion_report_file $reports/congestion.rpt -critical_nets_percentage 10 -verbose

estimate_parasitics -global_routing
foreach corner $corners {
    puts "before repair, corner $corner"
    report_checks -corner $corner -path_delay min_max -format slack_only
}

# ------------------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------------------

global_route -start_incremental
# Extraction reads slower edges than the estimates, so slew keeps a margin.
repair_design -slew_margin 15 -cap_margin 10
# The ECO takes the rest of the spread.
repair_timing -setup -setup_margin $route_setup_margin

# Leakage comes back on slack: a logic cell whose paths all keep over
# recover_slack at SS goes one Vt slower (SLVT to LVT, LVT to RVT), which costs such a path
# far less than it has. repair_timing -recover_power gave nothing back here
# while it kept the setup margin. The swaps are taken back if the worst
# setup slack falls.
set setup_before [sta::worst_slack -max]
report_power -corner slow > $reports/route_global_power_before.rpt
set db [ord::get_db]
set swaps {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} continue
    if {[regexp {^(DFF|SDF|ICG|TAP|TIE)} $master] || [string match clk* [$inst getName]]} continue
    set slower [$db findMaster ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
    if {$slower eq "NULL"} continue
    set worst ""
    foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq "" || $worst <= $recover_slack || $worst > 1e6} continue
    lappend swaps [list $inst [$inst getMaster] $slower]
}
foreach swap $swaps { [lindex $swap 0] swapMaster [lindex $swap 2] }
estimate_parasitics -global_routing
set setup_after [sta::worst_slack -max]
if {$setup_after < $setup_before} {
    foreach swap $swaps { [lindex $swap 0] swapMaster [lindex $swap 1] }
    estimate_parasitics -global_routing
    puts "Vt recovery taken back: worst setup $setup_before to $setup_after ps"
} else {
    puts "Vt recovery: [llength $swaps] cells one Vt slower, worst setup $setup_before to $setup_after ps"
}
report_power -corner slow > $reports/route_global_power_after.rpt

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin {*}$::env(FLOW_HOLD_ARGS)
apply_placement_padding
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Detailed routing also waits for setup within 5% of the period.
estimate_parasitics -global_routing
set period [get_property [get_clocks clk] period]
set worst_setup [sta::worst_slack -max]
if {$worst_setup < -0.05 * $period} {
    error "setup misses by [expr {-$worst_setup}] ps at global routing, over 5% of the period"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/route_global_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 > $reports/route_global_hold_$corner.rpt
    puts "corner $corner"
    report_checks -corner $corner -path_delay min_max -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_electrical.rpt
report_tns
report_design_area

global_connect
write_guides $::env(FLOW_OUT).guide
write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
