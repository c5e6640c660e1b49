# ==============================================================================
# margin_parasitics.tcl    Placement and global-route parasitic estimates
# ==============================================================================
#
# Environment: MARGIN_DEF (final layout), MARGIN_OUT (folder for the SPEF
# files). Runs in the layout tool, so that the global route is the one that
# the route_global stage would make on the same netlist.

source flow/config.tcl
source flow/clock_trunks.tcl

set out $::env(MARGIN_OUT)
file mkdir $out

read_def $::env(MARGIN_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl

proc worst_slacks {} {
    list [format %.1f [sta::worst_slack -max]] [format %.1f [sta::worst_slack -min]]
}

# ------------------------------------------------------------------------------
# Global-route estimates, as the route_global stage makes them
# ------------------------------------------------------------------------------

# The router leaves nets with wires alone, so the detailed routes are
# dropped from the session first.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr routed
}
puts "detailed routes dropped from $routed nets"

set_routing_layers -signal $signal_layers -clock $clock_layers
set trunk_nets [clock_trunk_nets {clk pclk}]
source $::env(FLOW_TRUNK_LAYERS)
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $out/congestion.rpt -critical_nets_percentage 10 -verbose
estimate_parasitics -global_routing -spef_file $out/global.spef
set figures(global) [worst_slacks]

# ------------------------------------------------------------------------------
# Placement estimates, as the cts stage makes them
# ------------------------------------------------------------------------------

# The clock tree stage prices clock wire as M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/placement.spef
set figures(placement) [worst_slacks]

# ------------------------------------------------------------------------------
# Files read back
# ------------------------------------------------------------------------------

# Each file, read back in turn, must give the figures of its estimate, or it
# does not carry what the estimate timed.
foreach source {global placement} {
    read_spef $out/$source.spef
    set again [worst_slacks]
    puts "$source estimate: setup, hold [join $figures($source) {, }] ps; read back [join $again {, }] ps"
    foreach first $figures($source) second $again {
        if {abs($first - $second) > 0.1} { error "$source.spef read back differs from its estimate" }
    }
}
puts "wrote $out/global.spef $out/placement.spef"
