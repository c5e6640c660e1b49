# ==============================================================================
# scan_restitch.tcl    Scan chains reordered on the built clock tree
# ==============================================================================

set restitch_started [clock milliseconds]
set block   [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set scan_ports {clk {0 1 2 3 4 5 6 7} pclk {8}}

# A step towards a later clock arrival is priced at 5 um of wire per ps, so
# the walk takes a slightly longer step where that keeps the capture edge
# early. Higher weights saved few more hold buffers for much more wire.
set hold_weight 5.0

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

proc is_port {object} { return [string match *dbBTerm* $object] }
proc is_scan_flop {inst} { return [string match SDFH* [[$inst getMaster] getName]] }
proc is_repeater {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }

proc net_driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm ne "NULL"} { return $iterm }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

# Flops of a chain from scan_in to scan_out, through repeaters, and whether
# the walk reached scan_in.
proc trace_chain {index} {
    set flops {}
    set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    set visited {}
    while {$net ne "NULL" && ![dict exists $visited [$net getId]]} {
        dict set visited [$net getId] 1
        set driver [net_driver $net]
        if {$driver eq ""} break
        if {[is_port $driver]} {
            return [list [expr {[$driver getName] eq "scan_in\[$index\]"}] [lreverse $flops]]
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[repeater_input $inst] getNet]
        } else {
            break
        }
    }
    return [list 0 [lreverse $flops]]
}

# The clock cell that drives a flop, or the clock port where there is none.
proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    if {[is_port $driver]} { return [$driver getName] }
    return [[$driver getInst] getName]
}

# The first clock gate above a leaf and the clock port at the root, through
# buffers and inverters. A leaf without a gate above it forms the domain of
# its port.
proc gate_domain {leaf} {
    set inst [$::block findInst $leaf]
    if {$inst eq "NULL"} { return [list $leaf $leaf] }
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
        dict set ::clock_cells [$inst getName] 1
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {$gate eq ""} { set gate [$inst getName] }
            set input [$inst findITerm CLK]
        } elseif {[is_repeater $inst]} {
            set input [repeater_input $inst]
        } else {
            break
        }
        set net [$input getNet]
        if {$net eq "NULL"} break
        set driver [net_driver $net]
        if {$driver eq ""} break
        if {[is_port $driver]} {
            set port [$driver getName]
            return [list [expr {$gate eq "" ? $port : $gate}] $port]
        }
        set inst [$driver getInst]
    }
    return [list $gate ""]
}

# ------------------------------------------------------------------------------
# Geometry and cost
# ------------------------------------------------------------------------------

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::microns}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Wire from the scan_in buffer through the flops to the scan_out buffer.
proc chain_wire {flops in_point out_point} {
    if {![llength $flops]} { return 0.0 }
    set point $in_point
    set wire 0.0
    foreach inst $flops {
        set next [dict get $::position $inst]
        set wire [expr {$wire + [distance $point $next]}]
        set point $next
    }
    return [expr {$wire + [distance $point $out_point]}]
}

proc chain_changes {flops key} {
    upvar #0 flop_$key values
    set changes 0
    set previous ""
    foreach inst $flops {
        set value [dict get $values $inst]
        if {$previous ne "" && $value ne $previous} { incr changes }
        set previous $value
    }
    return $changes
}

# Clock arrival gained over the steps in shift order, where the capture edge
# comes later than the launch edge.
proc hold_risk {flops} {
    set risk 0.0
    set previous Inf
    foreach inst $flops {
        set arrival [dict get $::flop_arrival $inst]
        if {$arrival > $previous} { set risk [expr {$risk + $arrival - $previous}] }
        set previous $arrival
    }
    return $risk
}

proc walk_flops {flops point arrival} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_cost Inf
        set index 0
        foreach inst $flops {
            set cost [distance $point [dict get $::position $inst]]
            set late [expr {[dict get $::flop_arrival $inst] - $arrival}]
            if {$late > 0} { set cost [expr {$cost + $::hold_weight * $late}] }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $index
            }
            incr index
        }
        set inst [lindex $flops $best]
        lappend order $inst
        set point   [dict get $::position $inst]
        set arrival [dict get $::flop_arrival $inst]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# Lengths of equal bands, as the stitching after placement cut them.
proc chain_length {position count total} {
    return [expr {($position + 1) * $total / $count - $position * $total / $count}]
}

# ------------------------------------------------------------------------------
# Chains as found
# ------------------------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { lappend scan_flops $inst }
}

set position {}
foreach inst $scan_flops { dict set position $inst [centre $inst] }

set port_points {}
set port_buffers {}
dict for {clock indices} $scan_ports {
    foreach index $indices {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            error "scan_in\[$index\] has no port buffer of its own"
        }
        set in_buffer [[lindex $loads 0] getInst]
        set net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        if {$driver eq "" || [is_port $driver] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "scan_out\[$index\] has no port buffer of its own"
        }
        set out_buffer [$driver getInst]
        dict set port_buffers $index [list $in_buffer $out_buffer]
        dict set port_points  $index [list [centre $in_buffer] [centre $out_buffer]]
    }
}

set chains_found {}
dict for {clock indices} $scan_ports {
    foreach index $indices { dict set chains_found $index [lindex [trace_chain $index] 1] }
}

# ------------------------------------------------------------------------------
# Leaves, gate domains and arrivals
# ------------------------------------------------------------------------------

set clock_cells {}
set flop_leaf   {}
set leaf_flops  {}
foreach inst $scan_flops {
    set leaf [clock_leaf $inst]
    if {$leaf eq ""} { error "scan flop [$inst getName] has no clock" }
    dict set flop_leaf $inst $leaf
    dict lappend leaf_flops $leaf $inst
}

set leaf_domain {}
set leaf_clock  {}
set flop_domain {}
dict for {leaf flops} $leaf_flops {
    lassign [gate_domain $leaf] domain clock
    if {![dict exists $scan_ports $clock]} { error "scan flops on leaf $leaf of unknown clock '$clock'" }
    dict set leaf_domain $leaf $domain
    dict set leaf_clock  $leaf $clock
    foreach inst $flops { dict set flop_domain $inst $domain }
}

# Hold binds at the fast corner, so steps are priced by the early clock
# arrival at each flop there, and leaf steps by the mean over the leaf. The
# SDC was read before the tree with ideal clocks, so they are propagated here.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_arrival {}
set arrival_sum  {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![dict exists $flop_leaf $inst]} continue
    set leaf [dict get $flop_leaf $inst]
    set arrival [get_property $pin arrival_min_rise]
    dict set flop_arrival $inst $arrival
    if {![dict exists $arrival_sum $leaf]} { dict set arrival_sum $leaf 0.0 }
    dict set arrival_sum $leaf [expr {[dict get $arrival_sum $leaf] + $arrival}]
}
set leaf_arrival {}
dict for {leaf flops} $leaf_flops {
    if {![dict exists $arrival_sum $leaf]} { error "no clock arrival at the flops of leaf $leaf" }
    dict set leaf_arrival $leaf [expr {[dict get $arrival_sum $leaf] / [llength $flops]}]
}

# ------------------------------------------------------------------------------
# Order of each clock's flops
# ------------------------------------------------------------------------------

# From the clock's first scan_in buffer, each step takes the cheapest leaf of
# the current gate domain, and another domain only once this one is used up.
set chains {}
dict for {clock indices} $scan_ports {
    set left {}
    dict for {leaf flops} $leaf_flops {
        if {[dict get $leaf_clock $leaf] eq $clock} { lappend left $leaf }
    }
    set point [lindex [dict get $port_points [lindex $indices 0]] 0]
    set arrival ""
    set domain ""
    set sequence {}
    while {[llength $left]} {
        set candidates {}
        foreach leaf $left {
            if {[dict get $leaf_domain $leaf] eq $domain} { lappend candidates $leaf }
        }
        if {![llength $candidates]} { set candidates $left }
        set best ""
        set best_cost Inf
        foreach leaf $candidates {
            set cost Inf
            foreach inst [dict get $leaf_flops $leaf] {
                set gap [distance $point [dict get $position $inst]]
                if {$gap < $cost} { set cost $gap }
            }
            if {$arrival ne ""} {
                set late [expr {[dict get $leaf_arrival $leaf] - $arrival}]
                if {$late > 0} { set cost [expr {$cost + $hold_weight * $late}] }
            }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $leaf
            }
        }
        set last_arrival [expr {[llength $sequence] ? [dict get $flop_arrival [lindex $sequence end]] : Inf}]
        set order [walk_flops [dict get $leaf_flops $best] $point $last_arrival]
        lappend sequence {*}$order
        set point   [dict get $position [lindex $order end]]
        set arrival [dict get $leaf_arrival $best]
        set domain  [dict get $leaf_domain $best]
        set left    [lsearch -all -inline -exact -not $left $best]
    }

    # Each segment goes to the port and direction that give the least port
    # wire and hold risk in sum, searched over subsets of the ports.
    set total [llength $sequence]
    set count [llength $indices]
    set lengths {}
    for {set position_in_clock 0} {$position_in_clock < $count} {incr position_in_clock} {
        lappend lengths [chain_length $position_in_clock $count $total]
    }
    set segments {}
    set start 0
    foreach length $lengths {
        lappend segments [lrange $sequence $start [expr {$start + $length - 1}]]
        incr start $length
    }
    set states [dict create 0 [list 0.0 {}]]
    foreach segment $segments {
        set forward_risk [hold_risk $segment]
        set reverse_risk [hold_risk [lreverse $segment]]
        set next {}
        dict for {used entry} $states {
            lassign $entry cost choices
            for {set slot 0} {$slot < $count} {incr slot} {
                if {$used & (1 << $slot)} continue
                lassign [dict get $port_points [lindex $indices $slot]] in_point out_point
                foreach reversed {0 1} {
                    set ordered [expr {$reversed ? [lreverse $segment] : $segment}]
                    set risk    [expr {$reversed ? $reverse_risk : $forward_risk}]
                    set wire [expr {[distance $in_point [dict get $position [lindex $ordered 0]]] +
                                    [distance [dict get $position [lindex $ordered end]] $out_point]}]
                    set total_cost [expr {$cost + $wire + $hold_weight * $risk}]
                    set key [expr {$used | (1 << $slot)}]
                    if {![dict exists $next $key] || $total_cost < [lindex [dict get $next $key] 0]} {
                        dict set next $key [list $total_cost [concat $choices [list [list $slot $reversed]]]]
                    }
                }
            }
        }
        set states $next
    }
    set choices [lindex [dict get $states [expr {(1 << $count) - 1}]] 1]

    # Cut again with the length of each segment's port, which moves the cuts
    # by a few flops at most.
    set start 0
    foreach choice $choices {
        lassign $choice slot reversed
        set index  [lindex $indices $slot]
        set length [lindex $lengths $slot]
        set segment [lrange $sequence $start [expr {$start + $length - 1}]]
        incr start $length
        dict set chains $index [expr {$reversed ? [lreverse $segment] : $segment}]
    }
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

set loose_nets {}
foreach inst $scan_flops {
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net ne "NULL"} {
        dict set loose_nets [$net getName] 1
        $scan_input disconnect
    }
}

dict for {index chain} $chains {
    lassign [dict get $port_buffers $index] in_buffer out_buffer
    set previous [[repeater_output $in_buffer] getNet]
    if {$previous eq "NULL"} { error "the scan_in\[$index\] buffer drives no net" }
    set out_input [repeater_input $out_buffer]
    set net [$out_input getNet]
    if {$net ne "NULL"} {
        dict set loose_nets [$net getName] 1
        $out_input disconnect
    }
    set link 0
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${index}_$link"]
            if {$previous eq "NULL"} { error "net scan_link_${index}_$link exists already" }
            $output connect $previous
        }
        incr link
    }
    $out_input connect $previous
}

# Repeaters left driving nothing go, back to the flops or the port buffers.
# Port buffers and clock cells stay in any case.
set removed 0
set queue [dict keys $loose_nets]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![is_repeater $inst] || [dict exists $clock_cells [$inst getName]]} continue
    set kept 0
    foreach iterm [list [repeater_input $inst] $driver] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && ([llength [$pin_net getBTerms]] || [$pin_net getSigType] eq "CLOCK")} { set kept 1 }
    }
    if {$kept} continue
    set input_net [[repeater_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} { lappend queue [$input_net getName] }
}

# ------------------------------------------------------------------------------
# Checks and report
# ------------------------------------------------------------------------------

set on_chain {}
set misses {}
dict for {clock indices} $scan_ports {
    set total 0
    foreach inst $scan_flops {
        if {[dict get $leaf_clock [dict get $flop_leaf $inst]] eq $clock} { incr total }
    }
    set position_in_clock 0
    foreach index $indices {
        lassign [trace_chain $index] complete flops
        set wanted [chain_length $position_in_clock [llength $indices] $total]
        if {!$complete} { lappend misses "chain $index broken" }
        if {[llength $flops] != $wanted} { lappend misses "chain $index has [llength $flops] flops, not $wanted" }
        foreach inst $flops {
            if {[dict get $leaf_clock [dict get $flop_leaf $inst]] ne $clock} {
                lappend misses "chain $index holds [$inst getName] of another clock"
            }
            dict incr on_chain $inst
        }
        dict set chains $index $flops
        incr position_in_clock
    }
}
foreach inst $scan_flops {
    if {![dict exists $on_chain $inst]} {
        lappend misses "[$inst getName] on no chain"
    } elseif {[dict get $on_chain $inst] > 1} {
        lappend misses "[$inst getName] on [dict get $on_chain $inst] chains"
    }
}

set reports [file dirname $::env(FLOW_OUT)]/reports
file mkdir $reports
set report [open $reports/scan_chains.rpt w]
puts $report "Scan chains before and after reordering on the clock tree"
puts $report "Leaf changes count consecutive flops on different leaf clock buffers, domain"
puts $report "changes those under different clock gates. Wire is the Manhattan length from"
puts $report "the scan_in buffer through the flops to the scan_out buffer."
puts $report ""
puts $report [format "%-12s %13s %15s %15s %19s" "" "flops" "leaf changes" "domain changes" "wire (um)"]
puts $report [format "%-6s %-5s %6s %6s %7s %7s %7s %7s %9s %9s" chain clock before after before after before after before after]
set totals {flops_before 0 flops_after 0 leaf_before 0 leaf_after 0 domain_before 0 domain_after 0 wire_before 0.0 wire_after 0.0}
dict for {clock indices} $scan_ports {
    foreach index $indices {
        lassign [dict get $port_points $index] in_point out_point
        set before [dict get $chains_found $index]
        set after  [dict get $chains $index]
        set row [list \
            flops_before  [llength $before]                 flops_after  [llength $after] \
            leaf_before   [chain_changes $before leaf]      leaf_after   [chain_changes $after leaf] \
            domain_before [chain_changes $before domain]    domain_after [chain_changes $after domain] \
            wire_before   [chain_wire $before $in_point $out_point] \
            wire_after    [chain_wire $after $in_point $out_point]]
        dict for {key value} $row { dict set totals $key [expr {[dict get $totals $key] + $value}] }
        puts $report [format "%-6d %-5s %6d %6d %7d %7d %7d %7d %9.0f %9.0f" $index $clock {*}[dict values $row]]
    }
}
puts $report [format "%-12s %6d %6d %7d %7d %7d %7d %9.0f %9.0f" total {*}[dict values $totals]]
puts $report ""
puts $report [format "leaves %d, gate domains %d, scan flops %d, repeaters removed %d" \
    [dict size $leaf_flops] [llength [lsort -unique [dict values $leaf_domain]]] [llength $scan_flops] $removed]
foreach miss $misses { puts $report "MISS $miss" }
close $report

puts [format "scan restitch: leaf changes %d to %d, gate domain changes %d to %d, wire %.0f to %.0f um, %d repeaters removed, %.1f s" \
    [dict get $totals leaf_before] [dict get $totals leaf_after] [dict get $totals domain_before] [dict get $totals domain_after] \
    [dict get $totals wire_before] [dict get $totals wire_after] $removed [expr {([clock milliseconds] - $restitch_started) / 1000.0}]]
if {[llength $misses]} {
    error "scan restitch: [join [lrange $misses 0 9] {; }]"
}
