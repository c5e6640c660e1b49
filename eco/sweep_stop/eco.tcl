# ==============================================================================
# eco.tcl    Sweep-stop gates on the routed 1.1 layout
# ==============================================================================

# The router's trunk layer hook comes from the environment, as in the
# flow's own stages.
if {![info exists ::env(FLOW_TRUNK_LAYERS)]} { error "FLOW_TRUNK_LAYERS names no trunk layer hook" }

set corners {slow fast}
source flow/config.tcl
source flow/clock_trunks.tcl
source flow/padding.tcl

set started [clock seconds]
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]

set reports [file dirname $::env(FLOW_OUT)]/reports
file mkdir $reports
set change_report [open $reports/sweep_stop.rpt w]

# Lines for the log and the report
proc note {text} {
    puts $text
    puts $::change_report $text
}

# ------------------------------------------------------------------------------
# Layout before the change
# ------------------------------------------------------------------------------

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}
proc is_filler {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

set cells_before {}
set fillers_before {}
set registers {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        dict set fillers_before [$inst getName] 1
        continue
    }
    dict set cells_before [$inst getName] [cell_state $inst]
    # flops by the name that synthesis kept, before its cell suffix
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^([^$]+)\$_[A-Z0-9_]+_$} $name -> register]
        && [lsearch [lmap mterm [[$inst getMaster] getMTerms] { $mterm getSigType }] CLOCK] >= 0} {
        dict lappend registers $register $inst
    }
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# ------------------------------------------------------------------------------
# Registers of the change
# ------------------------------------------------------------------------------

proc register {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "register $name is not found once in the layout"
    }
    return [lindex [dict get $::registers $name] 0]
}

# The scan flops have QN only. A register that shows its true state gets an
# inverter, so that every term below starts from the complement.
proc state_complement {name} {
    set inst [register $name]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { dict set outputs [[$iterm getMTerm] getName] $iterm }
    }
    set label sweep_stop_[string map {. _ [ _ ] {}} $name]
    foreach pin {QN Q} {
        if {![dict exists $outputs $pin]} continue
        set iterm [dict get $outputs $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block ${label}_$pin]
            $iterm connect $net
        }
        if {$pin eq "QN"} { return $net }
        return [add_gate ${label}_n INVx1 [list A $net]]
    }
    error "$name has no output pin of known polarity"
}

proc data_input {name} {
    set iterm [[register $name] findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$name has no connected D pin" }
    return $iterm
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::repeaters $master]} {
        set cell [lindex [get_lib_cells */$master] 0]
        dict set ::repeaters $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return [dict get $::repeaters $master]
}
proc is_inverter {inst} {
    get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_inverter
}
set repeaters {}

# Driver of a net behind its buffers and inverters, and whether the net
# carries that driver's output inverted
proc source_of {net} {
    set inverted 0
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return [list $driver $inverted] }
        if {[is_inverter $inst]} { set inverted [expr {!$inverted}] }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
        }
        if {$input eq "NULL"} { return {} }
        set net [$input getNet]
    }
}

# The walker's reset is the synchronized clk reset. Its term in the cone of
# choose_host (nearest the D pin) is taken, and its polarity is found from
# the synchronizer's output pin.
proc reset_released {} {
    set reset_register [register u_clk_reset.stable_q]
    set queue [list [[data_input u_walker.choose_host] getNet] 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        if {[dict exists $seen [$net getName]] || $depth > 4} continue
        dict set seen [$net getName] 1
        lassign [source_of $net] driver inverted
        if {$driver eq ""} continue
        if {[$driver getInst] eq $reset_register} {
            set pin [[$driver getMTerm] getName]
            if {($pin eq "QN") == $inverted} { return $net }
            return [add_gate sweep_stop_reset INVx1 [list A $net]]
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet] [expr {$depth + 1}]
            }
        }
    }
    error "no clk reset term in the cone of u_walker.choose_host"
}

# ------------------------------------------------------------------------------
# New gates
# ------------------------------------------------------------------------------

# RVT throughout, since the paths through the new gates keep about 300 ps
# of setup slack at the slow corner. Each gate is named after its output
# net with a suffix, because a net and an instance of one name make the
# extracted parasitics ambiguous.
set new_cells {}
set new_nets  {}
proc add_gate {name cell inputs} {
    set master [$::db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "no master $cell" }
    set inst [odb::dbInst_create $::block $master ${name}_gate]
    dict for {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$cell has no pin $pin" }
        $iterm connect $net
    }
    set output [odb::dbNet_create $::block $name]
    [$inst findITerm Y] connect $output
    lappend ::new_cells $inst
    lappend ::new_nets $output
    return $output
}

# The D pin of a register moves to the output of its new gate.
proc replace_data {name net} {
    set iterm [data_input $name]
    $iterm disconnect
    $iterm connect $net
}

# The incremental route follows the edits from here, with the capacity of
# the first global route.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# register states, all as complements
foreach name {u_cdc.tunnel_state[0] u_cdc.tunnel_state[1] u_cdc.access_write u_cdc.access_data[2]
              u_cdc.access_address[0] u_cdc.access_address[1] u_cdc.access_address[2]
              u_cdc.access_address[3] u_cdc.access_address[8] u_cdc.access_address[9]
              u_cdc.cfg_enable u_cdc.sweep_start u_hostq.out_valid} {
    dict set complement $name [state_complement $name]
}
proc complement {name} { dict get $::complement $name }

set old_data {}
foreach name {u_cdc.sweep_start u_walker.choose_sweep u_walker.sweep_pending u_walker.choose_host} {
    dict set old_data $name [[data_input $name] getNet]
}
set reset_net [reset_released]

# STOP: a register write (tunnel busy, outside the remap window) to CTRL
# with data bit 2 set
set address_zero [add_gate sweep_stop_address_zero AND4x1 [list \
    A [complement u_cdc.access_address[0]] B [complement u_cdc.access_address[1]] \
    C [complement u_cdc.access_address[2]] D [complement u_cdc.access_address[3]]]]
set busy_write [add_gate sweep_stop_busy_write NOR3x1 [list \
    A [complement u_cdc.tunnel_state[0]] B [complement u_cdc.access_write] C [complement u_cdc.access_data[2]]]]
set address_nine [add_gate sweep_stop_address_nine INVx1 [list A [complement u_cdc.access_address[9]]]]
set register_area [add_gate sweep_stop_register_area OR2x2 [list \
    A [complement u_cdc.access_address[8]] B $address_nine]]
set stop [add_gate sweep_stop AND4x1 [list \
    A $address_zero B $busy_write C [complement u_cdc.tunnel_state[1]] D $register_area]]
set stop_n [add_gate sweep_stop_n INVx1 [list A $stop]]

# start without STOP in the same write
replace_data u_cdc.sweep_start [add_gate sweep_stop_start AND2x2 [list \
    A [dict get $old_data u_cdc.sweep_start] B [complement u_cdc.access_data[2]]]]

# no sweep choice and no pending sweep after STOP
replace_data u_walker.choose_sweep [add_gate sweep_stop_choose_sweep AND2x2 [list \
    A [dict get $old_data u_walker.choose_sweep] B $stop_n]]
replace_data u_walker.sweep_pending [add_gate sweep_stop_pending AND2x2 [list \
    A [dict get $old_data u_walker.sweep_pending] B $stop_n]]

# with STOP, a host stripe is chosen as when no sweep is pending
set host_ready [add_gate sweep_stop_host_ready NOR2x1 [list \
    A [complement u_cdc.cfg_enable] B [complement u_hostq.out_valid]]]
set host_take [add_gate sweep_stop_host_take AND3x1 [list \
    A $reset_net B [complement u_cdc.sweep_start] C $host_ready]]
replace_data u_walker.choose_host [add_gate sweep_stop_choose_host AO22x1 [list \
    A1 $stop A2 $host_take B1 $stop_n B2 [dict get $old_data u_walker.choose_host]]]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set padded [apply_placement_padding]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sites taken by cells (with their padding) and sites under fill, by row
set row_origins [lsort -integer -unique [lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
set taken {}
set fill {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set low  [$box xMin]
    set high [$box xMax]
    if {[is_filler $inst]} {
        dict lappend fill [$box yMin] [list $low $high $inst]
        continue
    }
    if {[[$inst getMaster] getName] in $padded} {
        set low  [expr {$low - $site_width}]
        set high [expr {$high + $site_width}]
    }
    if {[$box yMax] - [$box yMin] <= $row_height} {
        dict lappend taken [$box yMin] [list $low $high]
        continue
    }
    foreach y $row_origins {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} { dict lappend taken $y [list $low $high] }
    }
}

# Wanted spot of a new cell: the mean of the pins it serves. A new net
# counts all its pins, an old net its driver alone.
proc wanted_spot {inst spots} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {$net ni $::new_nets && ![$other isOutputSignal]} continue
            if {[dict exists $spots $cell]} {
                lappend points [dict get $spots $cell]
            } elseif {$cell ni $::new_cells} {
                lappend points [center $cell]
            }
        }
    }
    if {![llength $points]} { return {} }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Spots of cells that feed each other settle after a few rounds.
set spots {}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set spot [wanted_spot $inst $spots]
        if {[llength $spot]} { dict set spots $inst $spot }
    }
}

# Nearest run of free or filled sites in a row, within 10 um of the spot
set search [expr {10 * [$block getDbUnitsPerMicron]}]
proc free_site {inst spot} {
    global block taken search site_width row_height
    lassign $spot target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row [$block getRows] {
        set origin [lindex [$row getOrigin] 1]
        set distance_y [expr {abs($origin + $row_height / 2 - $target_y)}]
        if {$distance_y > $search} continue
        set box [$row getBBox]
        set gaps {}
        set edge [$box xMin]
        set cells [expr {[dict exists $taken $origin] ? [dict get $taken $origin] : {}}]
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell low high
            if {$high <= [$box xMin] || $low >= [$box xMax]} continue
            if {$low > $edge} { lappend gaps $edge $low }
            if {$high > $edge} { set edge $high }
        }
        if {$edge < [$box xMax]} { lappend gaps $edge [$box xMax] }
        foreach {low high} $gaps {
            if {$high - $low < $width} continue
            set x [expr {$target_x - $width / 2}]
            set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site_width) * $site_width}]
            set x [expr {max($low, min($x, $high - $width))}]
            set cost [expr {abs($x + $width / 2 - $target_x) + $distance_y}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $x $origin [$row getOrient]]
            }
        }
    }
    return $best
}

# Each new cell takes its sites, and only the fill under them goes.
set fillers_removed {}
foreach inst $new_cells {
    set spot [wanted_spot $inst $spots]
    if {![llength $spot]} { error "[$inst getName] serves no placed pin" }
    set site [free_site $inst $spot]
    if {![llength $site]} { error "no free sites for [$inst getName] near $spot" }
    lassign $site cost x y orient
    set width [[$inst getMaster] getWidth]
    set kept {}
    foreach filler [expr {[dict exists $fill $y] ? [dict get $fill $y] : {}}] {
        lassign $filler low high filler_inst
        if {$high > $x && $low < $x + $width} {
            lappend fillers_removed [$filler_inst getName]
            odb::dbInst_destroy $filler_inst
        } else {
            lappend kept $filler
        }
    }
    dict set fill $y $kept
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set spots $inst [center $inst]
}

# Legalize the new cells alone
set status {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set placed_at {}
foreach inst $new_cells { dict set placed_at $inst [$inst getLocation] }
detailed_placement
dict for {inst old_status} $status {
    $inst setPlacementStatus $old_status
}
set legalized 0
foreach inst $new_cells {
    if {[$inst getLocation] ne [dict get $placed_at $inst]} { incr legalized }
}

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

# Every net whose pins changed, or that reaches a new cell
set touched {}
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
        dict set changed $name [expr {[dict exists $pins_before $name] ? "changed" : "new"}]
    }
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The trunk nets also get the clock layers as a range of their own, which
# the router keeps between two pins that stand close together.
set trunk_nets [clock_trunk_nets {clk pclk}]
source $::env(FLOW_TRUNK_LAYERS)
global_route -end_incremental

proc route_violations {file} {
    set report [open $file]
    set text [read $report]
    close $report
    set count [regexp -all {violation type:} $text]
    if {!$count && [string trim $text] ne ""} { error "cannot read the violations in $file" }
    set nets [lsort -unique [regexp -all -inline {net:[^\s]+} $text]]
    return [list $count [lmap net $nets { string range $net 4 end }]]
}

set route_options {-bottom_routing_layer M2 -top_routing_layer M7 -verbose 1}
detailed_route -output_drc $reports/sweep_stop_drc.rpt {*}$route_options
lassign [route_violations $reports/sweep_stop_drc.rpt] violations faulty_nets

# A detailed route on a routed block can fail on pins next to the changes,
# of nets that were not touched. Their wires are removed too, and the route
# is run again, twice at most.
for {set retry 0} {$violations && $retry < 2} {incr retry} {
    note "$violations routing violations on [llength $faulty_nets] nets, which are routed again"
    global_route -start_incremental
    foreach name $faulty_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set touched [$net getName] $net
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/sweep_stop_drc.rpt {*}$route_options
    lassign [route_violations $reports/sweep_stop_drc.rpt] violations faulty_nets
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# 1.1 cells by name, master, place and orientation
set moved {}
set removed {}
dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[cell_state $inst] ne $state} {
        lappend moved $name
    }
}

# Fill names are reused, so new fill is counted by difference.
set fillers_after 0
foreach inst [$block getInsts] {
    if {[is_filler $inst]} { incr fillers_after }
}
set fillers_added [expr {$fillers_after - [dict size $fillers_before] + [llength $fillers_removed]}]

set dbu [$block getDbUnitsPerMicron]
note "Sweep-stop change on $::env(FLOW_IN)"
note ""
note "cells added"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    note [format "  %-30s %-20s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
note ""
note "register inputs changed"
dict for {name net} $old_data {
    note [format "  %-30s D from %s to %s" $name [$net getName] [[[data_input $name] getNet] getName]]
}
note [format "  %-30s %s" "clk reset term" [$reset_net getName]]
note ""
note "nets whose pins changed"
dict for {name kind} $changed {
    note [format "  %-30s %s" $name $kind]
}
note ""
note [format "%-32s %6d" "cells added"                [llength $new_cells]]
note [format "%-32s %6d" "cells moved by legalization" $legalized]
note [format "%-32s %6d" "1.1 cells moved"            [llength $moved]]
note [format "%-32s %6d" "1.1 cells removed"          [llength $removed]]
note [format "%-32s %6d" "fillers removed"            [llength $fillers_removed]]
note [format "%-32s %6d" "fillers added"              $fillers_added]
note [format "%-32s %6d" "nets changed"               [dict size $changed]]
note [format "%-32s %6d" "nets rerouted"              [dict size $touched]]
note [format "%-32s %6d" "routing violations"         $violations]
note "nets rerouted: [lsort [dict keys $touched]]"
note "run time [expr {[clock seconds] - $started}] s"
close $change_report

if {[llength $moved] || [llength $removed]} {
    error "1.1 cells moved or removed: [concat $moved $removed]"
}
if {$violations} { error "$violations routing violations are left, see $reports/sweep_stop_drc.rpt" }
