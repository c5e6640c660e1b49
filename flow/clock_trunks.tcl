# ==============================================================================
# clock_trunks.tcl    Clock nets above the leaf buffers
# ==============================================================================

# The clock network runs from the clock pins through buffers, inverters and
# clock gates. Registers, SRAMs and clock gates are the sinks of a tree
# level, and a net that reaches none of them is a trunk net.
proc clock_trunk_nets {clock_ports} {
    set block [ord::get_db_block]
    set queue {}
    foreach name $clock_ports { lappend queue [[$block findBTerm $name] getNet] }
    set seen {}
    set trunks {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
                incr sinks
            }
            if {![regexp {^(BUF|INV|ICG|HB)} [$master getName]]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
        if {!$sinks} { lappend trunks [$net getName] }
    }
    return $trunks
}

# ------------------------------------------------------------------------------
# Trunk spacing rule
# ------------------------------------------------------------------------------

# Double spacing at the default width on the layers of the range keeps
# every trunk off the M7 tracks beside a reserved track. There a wire stands
# one spacing from the track's blockage, and on the track midway between
# two reserved tracks it stands three. A wider M7 wire would not serve,
# because the width table allows 0.032 um and then 0.16 um, which does not
# fit the midway track. The rule replaces the tree builder's on the root
# nets, which has the same spacing.
proc assign_trunk_spacing {trunk_nets layer_range} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$tech getDbUnitsPerMicron]
    set rule  trunk_spacing

    if {[$block findNonDefaultRule $rule] eq "NULL"} {
        lassign [split $layer_range -] bottom top
        set bottom [[$tech findLayer $bottom] getRoutingLevel]
        set top    [[$tech findLayer $top] getRoutingLevel]
        set widths   {}
        set spacings {}
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING"} continue
            set level  [$layer getRoutingLevel]
            set factor [expr {$level >= $bottom && $level <= $top ? 2 : 1}]
            lappend widths   [$layer getName] [expr {[$layer getWidth] / double($dbu)}]
            lappend spacings [$layer getName] [expr {$factor * [$layer getSpacing] / double($dbu)}]
        }
        create_ndr -name $rule -width $widths -spacing $spacings
    }

    foreach name $trunk_nets {
        assign_ndr -ndr $rule -net $name
    }
    puts "rule $rule on [llength $trunk_nets] clock trunk nets"
}

# ------------------------------------------------------------------------------
# Trunk wire below the clock layers
# ------------------------------------------------------------------------------

# Whether every point of a box, every 50 nm along it and at both ends, lies
# in one of the pin boxes, as the rules check measures pin access
proc box_in_pins {pins x0 y0 x1 y1} {
    set step  [expr {round(0.05 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set steps [expr {max(1, int(ceil(max($x1 - $x0, $y1 - $y0) / double($step))))}]
    for {set index 0} {$index <= $steps} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $index / double($steps)}]
        set inside 0
        foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$x >= $px0 && $x <= $px1 && $y >= $py0 && $y <= $py1} { set inside 1; break }
        }
        if {!$inside} { return 0 }
    }
    return 1
}

# Trunk nets with routing below the layer bottom that is not pin access:
# a metal box, vias included, with a point farther than reach um from
# every pin of the net. The rules allow only the stack from a pin to the
# clock layers there, and the router now and then steps such a stack aside.
proc trunk_nets_below {trunk_nets bottom reach} {
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set grow   [expr {round($reach * [$tech getDbUnitsPerMicron])}]
    set bottom [[$tech findLayer $bottom] getRoutingLevel]
    set found  {}
    foreach name $trunk_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set pins {}
        foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
            lappend pins [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                               [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
        set boxes {}
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    lappend boxes [list [$layer getRoutingLevel] [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                                        [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] \
                                    [$shape xMax] [$shape yMax]]
            }
        }
        foreach box $boxes {
            lassign $box level x0 y0 x1 y1
            if {$level >= $bottom} continue
            if {![box_in_pins $pins $x0 $y0 $x1 $y1]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# For each trunk net that trunk_nets_below finds, the instance whose pin on
# the net lies nearest to its first stray box, as {net instance}.
proc trunk_stray_instances {trunk_nets bottom reach} {
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set level  [[$tech findLayer $bottom] getRoutingLevel]
    set grow   [expr {round($reach * [$tech getDbUnitsPerMicron])}]
    set found  {}
    foreach name [trunk_nets_below $trunk_nets $bottom $reach] {
        set net [$block findNet $name]
        set stray {}
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin [$net getWire]
        while {[$shapes next $shape] && ![llength $stray]} {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] >= $level} continue
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            set pins {}
            foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
                lappend pins [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                                   [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
            }
            if {![box_in_pins $pins $x0 $y0 $x1 $y1]} { set stray [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] }
        }
        if {![llength $stray]} continue
        lassign $stray sx sy
        set best ""
        set best_distance 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getPlacementStatus] in {FIXED FIRM LOCKED COVER}} continue
            set box [$iterm getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $sx) + abs(([$box yMin] + [$box yMax]) / 2 - $sy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [[$iterm getInst] getName]
                set best_distance $distance
            }
        }
        lappend found $name $best
    }
    return $found
}
