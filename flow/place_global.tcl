# ==============================================================================
# place_global.tcl    Global placement and scan stitching by location
# ==============================================================================

source flow/config.tcl
source flow/padding.tcl
source flow/scan.tcl

read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

apply_placement_padding
global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Spare-cell islands
# ------------------------------------------------------------------------------

if {$spare_islands} { source flow/spare_cells.tcl }

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set chains_per_clock {clk 8 pclk 1}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend scan_flops [domain_of $inst] $inst
    }
}
foreach domain [dict keys $scan_flops] {
    if {![dict exists $chains_per_clock $domain]} { error "scan flops on unknown clock '$domain'" }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain starts and ends at the east edge: it runs west through the upper
# half of its band and back east through the lower half.
proc order_band {flops} {
    set by_y {}
    foreach inst $flops { lappend by_y [list [lindex [centre $inst] 1] $inst] }
    set by_y  [lsort -integer -index 0 -decreasing $by_y]
    set half  [expr {[llength $by_y] / 2}]
    set upper {}
    set lower {}
    foreach item [lrange $by_y 0 [expr {$half - 1}]] {
        lappend upper [list [lindex [centre [lindex $item 1]] 0] [lindex $item 1]]
    }
    foreach item [lrange $by_y $half end] {
        lappend lower [list [lindex [centre [lindex $item 1]] 0] [lindex $item 1]]
    }
    set order {}
    foreach item [lsort -integer -index 0 -decreasing $upper] { lappend order [lindex $item 1] }
    foreach item [lsort -integer -index 0 -increasing $lower] { lappend order [lindex $item 1] }
    return $order
}

# Bands of equal flop count from north to south, one chain each.
set chains {}
set first_chain 0
foreach domain {clk pclk} {
    set count [dict get $chains_per_clock $domain]
    set flops {}
    if {[dict exists $scan_flops $domain]} { set flops [dict get $scan_flops $domain] }
    set by_y {}
    foreach inst $flops { lappend by_y [list [lindex [centre $inst] 1] $inst] }
    set by_y [lsort -integer -index 0 -decreasing $by_y]
    set total [llength $by_y]
    for {set chain 0} {$chain < $count} {incr chain} {
        set from [expr {$chain * $total / $count}]
        set to   [expr {($chain + 1) * $total / $count - 1}]
        set band {}
        foreach item [lrange $by_y $from $to] { lappend band [lindex $item 1] }
        lappend chains [order_band $band]
    }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# An output port loses the tie cell that held it low in the netlist.
proc free_output {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    $bterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

set index 0
foreach chain $chains {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [net_of $scan_in "scan_in_$index"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "scan_chain_${index}_[$inst getId]"]
    }
    free_output $scan_out
    $scan_out connect $previous
    puts [format "chain %d: %d flops" $index [llength $chain]]
    incr index
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

global_connect
write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
