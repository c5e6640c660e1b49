# ==============================================================================
# check_rules.tcl    Manufacturability rules on the routed layout
# ==============================================================================
#
# Environment: CHECK_DEF (routed layout); CHECK_EDIT (optional script that
# alters the layout first, for the failing case); CHECK_REPORT (optional
# file for the counts). Exits 1 unless every count is zero.

source flow/config.tcl
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# A wire of a trunk net below M6 counts as pin access where every point of
# it lies within this distance of one of the net's pins: the stack from an M1
# pin to the nearest free M6 track, or a jumper between two pins that stand
# one row apart.
set pin_access_reach 1.0
set trunk_bottom     M6
set reserved_layer   M7
set reserved_every   4

# ------------------------------------------------------------------------------
# Wire shapes
# ------------------------------------------------------------------------------

# Every metal box of a net's routing, the metal of its vias included, as
# {layer xmin ymin xmax ymax}.
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                             [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}

proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend boxes {*}[via_boxes $via $x $y]
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lassign [$sbox getViaXY] x y
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lappend boxes {*}[via_boxes $via $x $y]
            } else {
                lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}

# ------------------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------------------

set m7       [$tech findLayer $reserved_layer]
set m7_grid  [$block findTrackGrid $m7]
if {$m7_grid eq "NULL"} { error "no $reserved_layer track grid in the layout" }
set m7_xs    [$m7_grid getGridX]
set m7_half  [expr {[$m7 getWidth] / 2}]
set reserved {}
for {set index 0} {$index < [llength $m7_xs]} {incr index $reserved_every} {
    lappend reserved [lindex $m7_xs $index]
}
set m7_pitch [expr {[lindex $m7_xs 1] - [lindex $m7_xs 0]}]
set m7_first [lindex $m7_xs 0]

# A box on a reserved track overlaps the track's own width there.
proc on_reserved_track {x_min x_max} {
    set first [expr {int(ceil(double($x_min - $::m7_half - $::m7_first) / ($::m7_pitch * $::reserved_every)))}]
    set x [expr {$::m7_first + $first * $::m7_pitch * $::reserved_every}]
    return [expr {$x - $::m7_half < $x_max && $x + $::m7_half > $x_min}]
}

set on_reserved 0
set on_reserved_nets {}
foreach net [$block getNets] {
    foreach box [wire_boxes $net] {
        lassign $box layer x0 y0 x1 y1
        if {$layer ne $reserved_layer} continue
        if {[on_reserved_track $x0 $x1]} {
            incr on_reserved
            dict incr on_reserved_nets [$net getName]
        }
    }
}

# ------------------------------------------------------------------------------
# Clock trunks
# ------------------------------------------------------------------------------

# Registers, SRAMs and clock gates are the sinks of a tree level: a net that
# reaches one is driven by a leaf buffer.
proc is_clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    return [expr {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# The clock network runs from the clock ports through buffers, inverters and
# clock gates. A net of it that reaches no sink lies above the leaf buffers.
set clock_ports {clk pclk}
set queue {}
foreach name $clock_ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock port $name has no net" }
    lappend queue [$bterm getNet]
}
set seen {}
set trunks {}
set leaves 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_sink $iterm]} { incr sinks }
        if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
    }
    if {$sinks} { incr leaves } else { lappend trunks $net }
}
if {![llength $trunks] || !$leaves} { error "no clock tree found ([llength $trunks] trunk nets, $leaves leaf nets)" }

# Points along the box, every 50 nm and at both ends, each inside some pin
# box grown by the reach.
proc covered_by {pins x0 y0 x1 y1} {
    set step [expr {round(0.05 * $::dbu)}]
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

set bottom_level [[$tech findLayer $trunk_bottom] getRoutingLevel]
set reach [expr {round($pin_access_reach * $dbu)}]
set low_trunk 0
set low_trunk_length 0
set low_trunk_all 0
set low_trunk_nets {}
foreach net $trunks {
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                           [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                           [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach box [wire_boxes $net] {
        lassign $box layer x0 y0 x1 y1
        if {[[$tech findLayer $layer] getRoutingLevel] >= $bottom_level} continue
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        set low_trunk_all [expr {$low_trunk_all + $length}]
        if {![covered_by $pins $x0 $y0 $x1 $y1]} {
            incr low_trunk
            set low_trunk_length [expr {$low_trunk_length + $length}]
            dict incr low_trunk_nets [$net getName]
        }
    }
}

# ------------------------------------------------------------------------------
# Clock trunks beside reserved tracks
# ------------------------------------------------------------------------------

# Trunk metal, vias included, on the M7 tracks one pitch either side of a
# reserved track.
proc beside_reserved_track {x_min x_max} {
    set period [expr {$::m7_pitch * $::reserved_every}]
    foreach offset [list [expr {-$::m7_pitch}] $::m7_pitch] {
        set origin [expr {$::m7_first + $offset}]
        set first [expr {int(ceil(double($x_min - $::m7_half - $origin) / $period))}]
        set x [expr {$origin + $first * $period}]
        if {$x - $::m7_half < $x_max && $x + $::m7_half > $x_min} { return 1 }
    }
    return 0
}

set beside_reserved 0
set beside_reserved_length 0
set beside_reserved_nets {}
foreach net $trunks {
    foreach box [wire_boxes $net] {
        lassign $box layer x0 y0 x1 y1
        if {$layer ne $reserved_layer || ![beside_reserved_track $x0 $x1]} continue
        incr beside_reserved
        set beside_reserved_length [expr {$beside_reserved_length + max($x1 - $x0, $y1 - $y0)}]
        dict incr beside_reserved_nets [$net getName]
    }
}

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------

# Clock gates and cells with six or more signal pins need one free site on
# each side; only fill may stand there.
proc needs_padding {master} {
    if {[string match ICG* [$master getName]]} { return 1 }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
    }
    return [expr {$signal_pins >= 6}]
}
proc is_fill {master} { return [string match FILLER* [$master getName]] }

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_WELLTAP CORE_SPACER} || [is_fill $master]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set listed 0
set unpadded 0
set unpadded_names {}
dict for {row cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x0 x1 inst
        if {![needs_padding [$inst getMaster]]} continue
        incr listed
        set crowded 0
        if {$index > 0 && [lindex $cells [expr {$index - 1}] 1] > $x0 - $site_width} { set crowded 1 }
        if {$index + 1 < $count && [lindex $cells [expr {$index + 1}] 0] < $x1 + $site_width} { set crowded 1 }
        if {$crowded} {
            incr unpadded
            lappend unpadded_names [$inst getName]
        }
    }
}
if {!$listed} { error "no instance needs padding: the cell query found nothing" }

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
lappend lines [format "%-52s %8d" "block segments on reserved $reserved_layer tracks" $on_reserved]
lappend lines [format "%-52s %8d" "clock-trunk segments below $trunk_bottom outside pin access" $low_trunk]
lappend lines [format "%-52s %8.2f" "  their length (um)" [um $low_trunk_length]]
lappend lines [format "%-52s %8.2f" "  trunk wire below $trunk_bottom, pin access included (um)" [um $low_trunk_all]]
lappend lines [format "%-52s %8d" "clock-trunk segments beside reserved $reserved_layer tracks" $beside_reserved]
lappend lines [format "%-52s %8.2f" "  their length (um)" [um $beside_reserved_length]]
lappend lines [format "%-52s %8d" "instances without padding" $unpadded]
lappend lines [format "%-52s %8d" "  of listed instances" $listed]
lappend lines [format "%-52s %8d" "  reserved $reserved_layer tracks" [llength $reserved]]
lappend lines [format "%-52s %8d" "  clock trunk nets" [llength $trunks]]
foreach line $lines { puts $line }
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set handle [open $::env(CHECK_REPORT) w]
    puts $handle [join $lines \n]
    close $handle
}

set failures 0
if {$on_reserved} {
    puts "MISS  reserved tracks used by: [lrange [dict keys $on_reserved_nets] 0 9]"
    incr failures
}
if {$low_trunk} {
    puts "MISS  trunk wire below $trunk_bottom on: [lrange [dict keys $low_trunk_nets] 0 9]"
    incr failures
}
if {$beside_reserved} {
    puts "MISS  trunk wire beside reserved tracks on: [lrange [dict keys $beside_reserved_nets] 0 9]"
    incr failures
}
if {$unpadded} {
    puts "MISS  without padding: [lrange $unpadded_names 0 9]"
    incr failures
}
if {$failures} {
    puts "RULES CHECK FAILED"
    exit 1
}
puts "RULES CHECK PASSED"
