# ==============================================================================
# check_floorplan.tcl    Placed design against the floorplan and scan targets
# ==============================================================================
#
# Environment: CHECK_DEF (placed layout); CHECK_EDIT (optional script that
# alters the layout first, for the failing case). Exits 1 on any miss.

source flow/config.tcl
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set misses 0
proc um {value} { return [expr {$value / double($::dbu)}] }
proc miss {text} { puts "MISS  $text"; incr ::misses }
proc pass {text} { puts "ok    $text" }
proc expect {condition text} { if {[uplevel 1 [list expr $condition]]} { pass $text } else { miss $text } }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set target_aspect       1.5
set utilization_range   {0.45 0.62}
set macro_halo          2.0
set bank_channel        12.0
set pin_channel         6.0
set south_share         0.55
set map_pins_span       {30.0 60.0}
set channel_density_max 0.70
set clk_chains          8
set pclk_chains         1
set chain_balance       0.10
set top_signal_layer    M7
set supply_pin_layer    M9

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
expect {abs($core_w / $core_h - $target_aspect) < 0.02} [format "outline %.2f x %.2f um, aspect %.3f" $core_w $core_h [expr {$core_w / $core_h}]]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
lassign $utilization_range low high
expect {$utilization >= $low && $utilization <= $high} [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

expect {[llength $macros] >= 9} "[llength $macros] macros"
set accumulators {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    expect {$status in {FIRM LOCKED COVER}} "$name fixed ($status)"
    expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "$name inside the core"
    foreach other $macros {
        if {[$other getId] <= [$inst getId]} continue
        set obox [$other getBBox]
        set gap_x [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
        set gap_y [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
        if {max($gap_x, $gap_y) < round($macro_halo * $dbu) - 1} {
            miss [format "%s and %s %.2f um apart" $name [$other getName] [um [expr {max($gap_x, $gap_y)}]]]
        }
    }
    switch -- [[$inst getMaster] getName] {
        fakeram_256x128 { lappend accumulators $inst }
        fakeram7_256x32 { set remap_table $inst }
        fakeram_256x64  { set map_queue $inst }
    }
}

# Every pin of the kit's SRAMs is on the west edge of the unmirrored view.
proc pin_edge {inst} {
    return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

set slots [llength $accumulators]
set by_x {}
foreach inst $accumulators { lappend by_x [list [[$inst getBBox] xMin] $inst] }
set by_x [lsort -integer -index 0 $by_x]
set channel_areas {}
for {set index 0} {$index + 1 < $slots} {incr index 2} {
    set left  [lindex $by_x $index 1]
    set right [lindex $by_x [expr {$index + 1}] 1]
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    expect {[pin_edge $left] eq "east" && [pin_edge $right] eq "west"} "pair [expr {$index / 2}] pins face each other ([$left getOrient], [$right getOrient])"
    expect {abs($gap - $bank_channel) < 0.2} [format "pair %d channel %.2f um" [expr {$index / 2}] $gap]
    lappend channel_areas [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$right getBBox] yMax]]
}

# Row and bands
set row_bottom [tcl::mathfunc::min {*}[lmap inst $accumulators {[$inst getBBox] yMin}]]
set row_top    [tcl::mathfunc::max {*}[lmap inst $accumulators {[$inst getBBox] yMax}]]
set row_pitch  [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set south_band [um [expr {$row_bottom - [$core yMin]}]]
set north_band [um [expr {[$core yMax] - $row_top}]]
set middle     [expr {([$core xMin] + [$core xMax]) / 2}]

set box [$remap_table getBBox]
set channel [um [expr {[$box xMin] - [$core xMin]}]]
expect {[pin_edge $remap_table] eq "west" && $channel >= $pin_channel - 0.1} [format "remap table pins west, %.2f um channel" $channel]

# The map queue closes the row at its east end where it fits there, and
# otherwise sits in the north band under the map update pins.
set box [$map_queue getBBox]
set map_height [um [expr {[$box yMax] - [$box yMin]}]]
if {[$box yMin] >= $row_bottom && [$box yMax] <= $row_top} {
    set channel [um [expr {[$core xMax] - [$box xMax]}]]
    expect {[pin_edge $map_queue] eq "east" && $channel >= $pin_channel - 0.1} [format "map queue pins east, %.2f um channel" $channel]
    set wanted [expr {$south_share * ($core_h - [um [expr {$row_top - $row_bottom}]])}]
    set band_rule [format "row at %.0f%% of the free height, south %.2f um" [expr {100 * $south_share}] $wanted]
    set band_error [expr {$south_band - $wanted}]
} else {
    set below [um [expr {[$core yMax] - [$box yMax]}]]
    expect {$below <= $row_pitch + 0.001} [format "map queue flush with the north edge, %.2f um below" $below]
    expect {[pin_edge $map_queue] eq "west"} "map queue pins west ([$map_queue getOrient])"
    set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - $middle}]]
    lassign $map_pins_span from to
    expect {$offset >= $from && $offset <= $to} [format "map queue centre %.2f um east of the middle (%.0f to %.0f)" $offset $from $to]
    set above [um [expr {[$box yMin] - $row_top}]]
    expect {$above >= $macro_halo - 0.001} [format "map queue %.2f um clear of the row" $above]
    set wanted [expr {$map_height + 2 * $macro_halo}]
    set band_rule [format "north band the map queue and its halos, %.2f um" $wanted]
    set band_error [expr {$north_band - $wanted}]
}
expect {abs($band_error) <= $row_pitch + 0.001} [format "bands south %.2f um, north %.2f um (%s)" $south_band $north_band $band_rule]

# ------------------------------------------------------------------------------
# Keep-outs and channel density
# ------------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach row [$block getRows] {
    set rbox [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$rbox xMin] < [$box xMax] + $halo - 1 && [$rbox xMax] > [$box xMin] - $halo + 1 &&
            [$rbox yMin] < [$box yMax] + $halo - 1 && [$rbox yMax] > [$box yMin] - $halo + 1} {
            incr intruders
        }
    }
}
expect {$intruders == 0} "no row within $macro_halo um of a macro ($intruders)"

set index 0
foreach area $channel_areas {
    lassign $area x0 y0 x1 y1
    set used 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
            set used [expr {$used + [um [$box dx]] * [um [$box dy]]}]
        }
    }
    set density [expr {$used / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]
    expect {$density <= $channel_density_max} [format "pair %d channel density %.1f%%" $index [expr {100 * $density}]]
    incr index
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set die [$block getDieArea]
proc side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set pin_sides {
    ing*     south  cmd_*    south  clk      south  rst_n    south
    eg_*     north  map_*    north
    hrq_*    west   apb_*    west   irq      west   pclk     west   presetn  west
    scan_*   east
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach {pattern wanted} $pin_sides {
        if {[string match $pattern $name]} {
            if {[side $bterm] ne $wanted} { lappend wrong "$name on [side $bterm]" }
            break
        }
    }
}
expect {[llength $wrong] == 0} "pin sides ([llength $wrong] wrong: [lrange $wrong 0 4])"

foreach name {clk rst_n} {
    set box [[$block findBTerm $name] getBBox]
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}]]
    expect {$offset < 5.0} [format "%s %.1f um from the middle of the south edge" $name $offset]
}

# Ingress port n in a pair's width at the middle of quarter n of the bank
# row: with four pairs, that is under pair n.
set pairs      [expr {($slots + 1) / 2}]
set pair_width [expr {2 * [[[lindex $accumulators 0] getMaster] getWidth] + round($bank_channel * $dbu)}]
set bank_west  [[[lindex $by_x 0 1] getBBox] xMin]
set bank_east  [[[lindex $by_x end 1] getBBox] xMax]
set misplaced 0
for {set port 0} {$port < 4} {incr port} {
    if {$pairs == 4} {
        set x0 [[[lindex $by_x [expr {2 * $port}] 1] getBBox] xMin]
        set x1 [[[lindex $by_x [expr {min(2 * $port + 1, $slots - 1)}] 1] getBBox] xMax]
    } else {
        set centre [expr {$bank_west + ($port + 0.5) * ($bank_east - $bank_west) / 4.0}]
        set x0 [expr {$centre - $pair_width / 2.0}]
        set x1 [expr {$centre + $pair_width / 2.0}]
    }
    foreach bterm [$block getBTerms] {
        if {![string match "ing${port}_*" [$bterm getName]]} continue
        set box [$bterm getBBox]
        if {[$box xMin] < $x0 - $halo || [$box xMax] > $x1 + $halo} { incr misplaced }
    }
}
set where [expr {$pairs == 4 ? "under their pair" : "in their quarter of the bank row"}]
expect {$misplaced == 0} "ingress pins $where ($misplaced outside)"

# ------------------------------------------------------------------------------
# Layers and supplies
# ------------------------------------------------------------------------------

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach {name layers} [list signal $signal_layers clock $clock_layers] {
    set upper [lindex [split $layers -] end]
    expect {[[$tech findLayer $upper] getRoutingLevel] <= $top_level} "$name layers $layers end at or below $top_signal_layer"
}
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
        }
    }
}
expect {$high_pins == 0} "signal pins at or below $top_signal_layer ($high_pins above)"

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set on_layer 0
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $supply_pin_layer} { incr on_layer }
                }
            }
        }
    }
    expect {$on_layer > 0} "$name pins on $supply_pin_layer ($on_layer)"
}

set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} { incr loose }
        }
    }
}
expect {$loose == 0} "every supply pin on its net ($loose loose)"

# Reserved M7 tracks: a blockage on every fourth, and no supply wire on any.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set half [expr {[$m7 getWidth] / 2}]
set reserved {}
for {set index 0} {$index < [llength $m7_tracks]} {incr index 4} { lappend reserved [lindex $m7_tracks $index] }
set blocked 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box dy] >= [$die dy]} { incr blocked }
}
expect {$blocked >= [llength $reserved]} "M7 blockages $blocked for [llength $reserved] reserved tracks"
set on_reserved 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            foreach x $reserved {
                if {[$box xMin] < $x + $half && [$box xMax] > $x - $half} { incr on_reserved; break }
            }
        }
    }
}
expect {$on_reserved == 0} "no supply wire on a reserved M7 track ($on_reserved)"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/scan.tcl

set scan_flops 0
foreach inst $cells { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
# Loads behind a net through buffers and inverters that repair has added.
proc loads_through_buffers {net} {
    set loads {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getId]]} continue
        dict set seen [$current getId] 1
        foreach bterm [$current getBTerms] { lappend loads [list port [$bterm getName]] }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set out [output_iterm $inst]
            if {![is_sequential $inst] && [llength [signal_inputs $inst]] == 1 && $out ne "" && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            } else {
                lappend loads [list $iterm [[$iterm getMTerm] getName]]
            }
        }
    }
    return $loads
}

set lengths {}
set chained 0
for {set chain 0} {$chain < $clk_chains + $pclk_chains} {incr chain} {
    set wanted [expr {$chain < $clk_chains ? "clk" : "pclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set reaches_out 0
    while {$net ne "NULL" && $length <= 100000} {
        set next "NULL"
        foreach load [loads_through_buffers $net] {
            lassign $load object pin
            if {$object eq "port" && $pin eq "scan_out\[$chain\]"} { set reaches_out 1 }
            if {$object ne "port" && $pin eq "SI"} {
                set inst [$object getInst]
                lappend domains [domain_of $inst]
                incr length
                set next [[$inst findITerm QN] getNet]
                break
            }
        }
        set net $next
    }
    expect {$reaches_out && $length > 0} "chain $chain: $length flops to scan_out\[$chain\]"
    expect {[lsort -unique $domains] eq $wanted} "chain $chain all on $wanted"
    if {$chain < $clk_chains} { lappend lengths $length }
    incr chained $length
}
expect {$chained == $scan_flops} "every scan flop on a chain ($chained of $scan_flops)"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
expect {$longest > 0 && ($longest - $shortest) <= $chain_balance * $longest} "clk chains $shortest to $longest flops"

set plain {}
foreach inst $cells { if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} { lappend plain $inst } }
lassign [synchronizer_flops $plain] first second
expect {[llength $plain] == [llength $first] + [llength $second]} "plain flops are synchronizer stages only ([llength $plain])"

set scan_enable [[$block findBTerm scan_en] getNet]
set enables 0
foreach load [loads_through_buffers $scan_enable] {
    if {[lindex $load 1] eq "SE"} { incr enables }
}
set gates 0
foreach inst $cells { if {[string match ICG* [[$inst getMaster] getName]]} { incr gates } }
expect {$enables == $scan_flops + $gates} "scan_en reaches $enables of [expr {$scan_flops + $gates}] scan and gate enables"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
