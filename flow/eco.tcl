# ==============================================================================
# eco.tcl    Timing repair on the routed layout
# ==============================================================================

set corners {slow fast}
source flow/config.tcl
source flow/clock_trunks.tcl
source flow/padding.tcl

set started [clock seconds]
read_db $::env(FLOW_IN).odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics of the detailed route, extracted as sign-off extracts them
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read. Read after the
# parasitics, they choose it as sign-off does; read before, they chose one
# whose arrival differed by 4.6 ps at FF, and input-port hold read 21.0 ps
# here against 16.0 ps at sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable

set reports [file dirname $::env(FLOW_OUT)]/reports
file mkdir $reports
set eco_report [open $reports/eco.rpt w]

# Lines for the log and the report
proc note {text} {
    puts $text
    puts $::eco_report $text
}

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

# The parasitics come from sign-off's extraction tool and rules on the
# routed DEF, and the timer reads sign-off's slack to 0.1 ps.
set hold_margin   $eco_hold_margin
set setup_margin  $eco_setup_margin

# Worst slack and ends inside the margins, by corner. Setup counts at the
# slow corner only, where it is repaired.
proc timing_summary {label} {
    global corners hold_margin setup_margin
    set inside {}
    foreach corner $corners {
        foreach {side margin} [list max $setup_margin min $hold_margin] {
            set paths [find_timing_paths -corner $corner -path_delay $side -slack_max $margin \
                           -group_path_count 1000000 -endpoint_path_count 1]
            set count [llength [lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint] }]]]
            if {$side eq "max" && $corner ne "slow"} { set count 0 }
            dict set inside $side $corner $count
        }
        note [format "%-7s %-5s setup %7.1f ps, %5d ends under %.1f    hold %7.1f ps, %5d ends under %.1f" \
                  $label $corner [sta::worst_slack -corner $corner -max] [dict get $inside max $corner] $setup_margin \
                  [sta::worst_slack -corner $corner -min] [dict get $inside min $corner] $hold_margin]
    }
    set slew     [sta::max_slew_violation_count]
    set load     [sta::max_capacitance_violation_count]
    set fanout   [sta::max_fanout_violation_count]
    note [format "%-7s slew %d, capacitance %d, fanout %d violations" $label $slew $load $fanout]
    dict set inside electrical [expr {$slew + $load + $fanout}]
    return $inside
}

note "ECO on $::env(FLOW_IN), hold margin $hold_margin ps, setup margin $setup_margin ps"
set inside [timing_summary before]
set setup_inside [tcl::mathop::+ {*}[dict values [dict get $inside max]]]
set hold_inside  [tcl::mathop::+ {*}[dict values [dict get $inside min]]]
set electrical   [dict get $inside electrical]

# ------------------------------------------------------------------------------
# Nothing to repair
# ------------------------------------------------------------------------------

# The routed layout is passed on as it is.
if {!$setup_inside && !$hold_inside && !$electrical} {
    note "nothing to repair"
    foreach suffix {odb def v} {
        file copy -force $::env(FLOW_IN).$suffix $::env(FLOW_OUT).$suffix
    }
    note "run time [expr {[clock seconds] - $started}] s"
    close $eco_report
    exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
set block [ord::get_db_block]

# Cells and net pins as routed
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# The incremental route works with the capacity of the first global route.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

if {$electrical}   { repair_design }
if {$setup_inside} { repair_timing -setup -setup_margin $setup_margin }
if {$hold_inside} {
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$::env(FLOW_HOLD_ARGS)
}

# Cells that the repair left as they were are locked, so that only new,
# resized and moved cells are legalized and the other routes stay.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
apply_placement_padding
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

set inserted {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend inserted $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        lappend moved $inst
    }
}
set removed 0
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}

# Ends of a path through buffers and inverters
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::repeaters $master]} {
        set cell [lindex [get_lib_cells */$master] 0]
        dict set ::repeaters $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return [dict get $::repeaters $master]
}
proc path_ends {net direction} {
    set ends {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq ($direction eq "down" ? "OUTPUT" : "INPUT")} { lappend ends port }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] == ($direction eq "down")} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL" || [$next isSpecial]} continue
                    if {[$other isOutputSignal] == ($direction eq "down")} { lappend queue $next }
                }
            } elseif {[[$inst getMaster] isBlock]} {
                lappend ends sram
            } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend ends scan
            } else {
                lappend ends cell
            }
        }
    }
    return $ends
}

# New buffers by what they drive, in order of precedence
set repeaters {}
set classes {sram 0 scan 0 port 0 other 0}
set other_cells 0
foreach inst $inserted {
    if {![is_repeater $inst]} {
        incr other_cells
        continue
    }
    set sinks {}
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} { set sinks [path_ends $net down] } else { set drivers [path_ends $net up] }
    }
    if {"sram" in $sinks} {
        dict incr classes sram
    } elseif {"scan" in $sinks} {
        dict incr classes scan
    } elseif {"port" in $sinks || "port" in $drivers} {
        dict incr classes port
    } else {
        dict incr classes other
    }
}

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

# Every net whose pins changed, or that reaches a new, resized or moved
# cell, loses its wire and is routed again.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst [concat $inserted $resized $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
# A trunk net whose route leaves the clock layers outside pin access is
# routed again with the others (manufacturability rules: no clock trunk
# below M6 but at the pins).
set low_trunks [trunk_nets_below [clock_trunk_nets {clk pclk}] M6 1.0]
note "trunk nets below M6 outside pin access, routed again: [llength $low_trunks]"
foreach name $low_trunks {
    set net [$block findNet $name]
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The trunk nets also get the clock layers as a range of their own, which
# the router keeps between two pins that stand close together.
set trunk_nets [clock_trunk_nets {clk pclk}]
source $::env(FLOW_TRUNK_LAYERS)
global_route -end_incremental

# Router violations and the nets they name
proc route_violations {file} {
    set report [open $file]
    set text [read $report]
    close $report
    set count [regexp -all {violation type:} $text]
    if {!$count && [string trim $text] ne ""} { error "cannot read the violations in $file" }
    set nets [lsort -unique [regexp -all -inline {net:[^\s]+} $text]]
    return [list $count [lmap net $nets { string range $net 4 end }]]
}

# Route as route_detail does
set route_options {-bottom_routing_layer M2 -top_routing_layer M7 -verbose 1}
detailed_route -output_drc $reports/eco_drc.rpt {*}$route_options
lassign [route_violations $reports/eco_drc.rpt] violations faulty_nets

# A detailed route on a routed block can fail on pins next to the changes,
# of nets that were not touched. Their wires are removed too, and the route
# is run once more.
if {$violations} {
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
    detailed_route -output_drc $reports/eco_drc.rpt {*}$route_options
    lassign [route_violations $reports/eco_drc.rpt] violations faulty_nets
}

# A trunk net routed again can still step its stack from a pin to M6 more
# than the rules' reach aside, where the tracks above the pin are taken.
# The instance whose pin lies nearest the stray wire then moves one micron
# aside, left in odd rounds and right in even ones, the other cells locked,
# and its nets are routed again, for up to four rounds.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set round 1} {$round <= 4} {incr round} {
    set strays [trunk_stray_instances [clock_trunk_nets {clk pclk}] M6 1.0]
    if {![llength $strays]} break
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set step [expr {($round % 2 ? -1 : 1) * round(1.08 * $dbu)}]
    foreach {name inst_name} $strays {
        set inst [$block findInst $inst_name]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            dict set touched [$net getName] $net
        }
        note "round $round: $inst_name moved [expr {$step / double($dbu)}] um for the trunk net $name"
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt {*}$route_options
    lassign [route_violations $reports/eco_drc.rpt] violations faulty_nets
}
note "trunk nets below M6 outside pin access at the end: [llength [trunk_nets_below [clock_trunk_nets {clk pclk}] M6 1.0]]"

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

note [format "%-32s %6d" "buffers on SRAM inputs"  [dict get $classes sram]]
note [format "%-32s %6d" "buffers on scan inputs"  [dict get $classes scan]]
note [format "%-32s %6d" "buffers on port paths"   [dict get $classes port]]
note [format "%-32s %6d" "buffers elsewhere"       [dict get $classes other]]
note [format "%-32s %6d" "other cells inserted"    $other_cells]
note [format "%-32s %6d" "cells resized"           [llength $resized]]
note [format "%-32s %6d" "cells moved"             [llength $moved]]
note [format "%-32s %6d" "cells removed"           $removed]
note [format "%-32s %6d" "nets rerouted"           [dict size $touched]]
note [format "%-32s %6d" "routing violations"      $violations]
note "run time [expr {[clock seconds] - $started}] s"
close $eco_report

if {$violations} { error "$violations routing violations are left, see $reports/eco_drc.rpt" }
