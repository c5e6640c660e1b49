# ==============================================================================
# spare_cells.tcl    Spare-cell islands for metal-only fixes
# ==============================================================================

# Sourced by place_global.tcl between global placement and the scan stitch,
# with the procs of scan.tcl loaded. Island points come from a greedy cover
# of the row area and the registers that a late fix is most likely to touch.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc to_um {value} { return [expr {$value / double($::dbu)}] }

# ------------------------------------------------------------------------------
# Island contents
# ------------------------------------------------------------------------------

# Logic is LVT at x1 (x2 for the buffer, AND2 and OR2): the xp masters would
# cost about 130 ps at 30 um. The flops are the RVT SDFH that the tree stage
# leaves on every scan flop, so that they join the chains like any other.
# The RVT delay cell gives a new short path its hold at FF, which no later
# metal-only fix could otherwise add.
set spare_masters {
    flop_a SDFHx1_ASAP7_75t_R   tie_lo TIELOx1_ASAP7_75t_L  tie_hi TIEHIx1_ASAP7_75t_L
    inv_a  INVx1_ASAP7_75t_L    inv_b  INVx1_ASAP7_75t_L    buf    BUFx2_ASAP7_75t_L
    nand_a NAND2x1_ASAP7_75t_L  nand_b NAND2x1_ASAP7_75t_L  nor_a  NOR2x1_ASAP7_75t_L
    nor_b  NOR2x1_ASAP7_75t_L   and    AND2x2_ASAP7_75t_L   or     OR2x2_ASAP7_75t_L
    xor    XOR2x1_ASAP7_75t_L   xnor   XNOR2x1_ASAP7_75t_L  aoi    AOI22x1_ASAP7_75t_L
    oai    OAI22x1_ASAP7_75t_L  ao     AO22x1_ASAP7_75t_L   flop_b SDFHx1_ASAP7_75t_R
    delay  HB2xp67_ASAP7_75t_R
}

# Two abutting rows, the flops in the middle with the costliest gates beside
# them; each row's logic inputs go to that row's tie cell.
set island_rows {
    {tie_lo inv_a inv_b nand_a xnor flop_a delay nand_b nor_a nor_b buf}
    {tie_hi and aoi xor flop_b ao oai or}
}
set row_tie {tie_lo tie_hi}

set island_sites 0
foreach row $island_rows {
    set width 0
    foreach role $row {
        set master [$db findMaster [dict get $spare_masters $role]]
        if {$master eq "NULL"} { error "spare master [dict get $spare_masters $role] not found" }
        incr width [$master getWidth]
    }
    set island_sites [expr {max($island_sites, $width)}]
}

# ------------------------------------------------------------------------------
# Free places in the rows
# ------------------------------------------------------------------------------

# Rows by height, each a list of free spans between the fixed cells (taps).
# Rows are already cut around the macros and their halos.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set island_width [expr {$island_sites + 2 * $site_width}]

set fixed_by_y {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend fixed_by_y $y [list [$box xMin] [$box xMax]]
    }
}

set spans_by_y {}
set orient_by_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [$box yMin]
    dict set orient_by_y $y [$row getOrient]
    set cuts {}
    if {[dict exists $fixed_by_y $y]} { set cuts [lsort -integer -index 0 [dict get $fixed_by_y $y]] }
    set start [$box xMin]
    foreach cut $cuts {
        lassign $cut from to
        if {$to <= $start || $from >= [$box xMax]} continue
        if {$from > $start} { dict lappend spans_by_y $y [list $start $from] }
        set start [expr {max($start, $to)}]
    }
    if {$start < [$box xMax]} { dict lappend spans_by_y $y [list $start [$box xMax]] }
}
set row_ys [lsort -integer [dict keys $spans_by_y]]

# Free spans shared by two rows
proc common_spans {lower upper} {
    set common {}
    foreach a $lower {
        foreach b $upper {
            set from [expr {max([lindex $a 0], [lindex $b 0])}]
            set to   [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$to > $from} { lappend common [list $from $to] }
        }
    }
    return $common
}

# ------------------------------------------------------------------------------
# Candidate places and demand points
# ------------------------------------------------------------------------------

# Candidates every 8th row and every 4 um; an island sits on the candidate
# row and the one above it.
set step [expr {round(4.0 * $dbu / $site_width) * $site_width}]
set candidates {}
for {set level 0} {$level + 1 < [llength $row_ys]} {incr level 8} {
    set y [lindex $row_ys $level]
    set y_upper [lindex $row_ys [expr {$level + 1}]]
    if {$y_upper != $y + $row_height} continue
    foreach span [common_spans [dict get $spans_by_y $y] [dict get $spans_by_y $y_upper]] {
        lassign $span from to
        for {set x $from} {$x + $island_width <= $to} {incr x $step} {
            lappend candidates [list [expr {$x + $site_width}] $y]
        }
    }
}

# Demand: row points every 4th row and every 2 um, within the row reach, and
# the port and CRC registers within the port reach.
set demand {}
set point_step [expr {$step / 2}]
for {set level 2} {$level < [llength $row_ys]} {incr level 4} {
    set y [lindex $row_ys $level]
    foreach span [dict get $spans_by_y $y] {
        lassign $span from to
        for {set x [expr {$from + $point_step / 2}]} {$x < $to} {incr x $point_step} {
            lappend demand [list $x [expr {$y + $row_height / 2}] row]
        }
    }
}

proc is_flop {inst} { return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] }
proc is_repeater {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }

# Registers that a port reaches, or that reach a port, through repeaters
# and at most two other cells, as the pool check counts them on the final
# layout. Counting the repeaters that synthesis and placement leave on a
# port's path as cells dropped 27 port registers from the demand, and one
# of them lay 20.3 um from its nearest island at the end.
proc registers_after {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            lappend found $inst
            continue
        }
        set left [expr {[is_repeater $inst] ? $depth : $depth - 1}]
        if {$left >= 0 && ![[$inst getMaster] isBlock]} {
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend found {*}[registers_after [$output getNet] $left]
            }
        }
    }
    return $found
}

proc registers_before {net depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[is_flop $inst]} { return [list $inst] }
    set left [expr {[is_repeater $inst] ? $depth : $depth - 1}]
    if {$left < 0 || [[$inst getMaster] isBlock]} { return {} }
    set found {}
    foreach input [signal_inputs $inst] {
        lappend found {*}[registers_before [$input getNet] $left]
    }
    return $found
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The data ports of the south and north edges, and the host request port,
# whose ready register has the least setup slack of the block
set port_registers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(ing|cmd_|eg_|map_|hrq_)} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set found [registers_after $net 2]
    } else {
        set found [registers_before $net 2]
    }
    foreach inst $found { dict set port_registers [$inst getName] $inst }
}
set crc_registers {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && [string match *crc_q* [$inst getName]]} { lappend crc_registers $inst }
}
foreach inst [concat [dict values $port_registers] $crc_registers] {
    lappend demand [list {*}[inst_centre $inst] register]
}

set pclk_registers {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && [domain_of $inst] eq "pclk"} { lappend pclk_registers $inst }
}
puts [format "spare demand: %d row points, %d port registers, %d CRC registers, %d pclk registers" \
    [llength [lsearch -all -index 2 $demand row]] [dict size $port_registers] [llength $crc_registers] \
    [llength $pclk_registers]]

# ------------------------------------------------------------------------------
# Cover
# ------------------------------------------------------------------------------

set half_width  [expr {$island_sites / 2}]
set half_height $row_height
set reach(row)      [expr {round($spare_row_reach * $dbu)}]
set reach(register) [expr {round($spare_port_reach * $dbu)}]
set bucket [expr {round(10.0 * $dbu)}]

# Manhattan distance from a point to the island box centred at a candidate
proc box_distance {point candidate} {
    set dx [expr {abs([lindex $point 0] - [lindex $candidate 0] - $::half_width) - $::half_width}]
    set dy [expr {abs([lindex $point 1] - [lindex $candidate 1] - $::half_height) - $::half_height}]
    return [expr {max($dx, 0) + max($dy, 0)}]
}

# Candidates that serve each point, and points that each candidate serves
proc cover_lists {points reaches} {
    global candidates bucket
    set buckets {}
    set index 0
    foreach point $points {
        dict lappend buckets "[expr {[lindex $point 0] / $bucket}],[expr {[lindex $point 1] / $bucket}]" $index
        incr index
    }
    set span [expr {int(ceil(([lindex [lsort -integer $reaches] end] + $::island_width) / double($bucket))) + 1}]
    set serves {}
    set served_by {}
    set candidate_index 0
    foreach candidate $candidates {
        set covered {}
        set bx [expr {[lindex $candidate 0] / $bucket}]
        set by [expr {[lindex $candidate 1] / $bucket}]
        for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
            for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
                if {![dict exists $buckets "$i,$j"]} continue
                foreach index [dict get $buckets "$i,$j"] {
                    set point [lindex $points $index]
                    if {[box_distance $point $candidate] <= [lindex $reaches $index]} {
                        lappend covered $index
                        dict lappend served_by $index $candidate_index
                    }
                }
            }
        }
        lappend serves $covered
        incr candidate_index
    }
    return [list $serves $served_by]
}

# Greedy cover: the candidate that serves most unserved points first, the
# lowest index on a tie, and none that overlaps an island already taken.
# Points that no candidate reaches are reported.
proc overlaps_any {candidate_index taken} {
    lassign [lindex $::candidates $candidate_index] x y
    foreach other $taken {
        lassign [lindex $::candidates $other] other_x other_y
        if {abs($other_x - $x) < $::island_width && abs($other_y - $y) < 2 * $::row_height} { return 1 }
    }
    return 0
}

proc greedy_cover {points reaches allowed {taken {}}} {
    lassign [cover_lists $points $reaches] serves served_by
    set count {}
    foreach covered $serves { lappend count [llength $covered] }
    set open [llength $points]
    for {set index 0} {$index < [llength $points]} {incr index} {
        if {![dict exists $served_by $index]} {
            puts "spare demand point unreachable: [lindex $points $index]"
            incr open -1
        }
    }
    set chosen {}
    set done {}
    while {$open > 0} {
        set best -1
        set best_count 0
        foreach candidate_index $allowed {
            if {[lindex $count $candidate_index] > $best_count} {
                set best $candidate_index
                set best_count [lindex $count $candidate_index]
            }
        }
        if {$best < 0} break
        if {$best ni $taken && [overlaps_any $best [concat $taken $chosen]]} {
            lset count $best 0
            continue
        }
        lappend chosen $best
        foreach index [lindex $serves $best] {
            if {[dict exists $done $index]} continue
            dict set done $index 1
            incr open -1
            foreach other [dict get $served_by $index] {
                lset count $other [expr {[lindex $count $other] - 1}]
            }
        }
    }
    # An island whose every point another island also serves is dropped,
    # the last chosen first.
    set serving {}
    foreach candidate_index $chosen {
        foreach index [lindex $serves $candidate_index] { dict incr serving $index }
    }
    foreach candidate_index [lreverse $chosen] {
        set needed 0
        foreach index [lindex $serves $candidate_index] {
            if {[dict get $serving $index] == 1} { set needed 1; break }
        }
        if {$needed || $candidate_index in $taken} continue
        set chosen [lsearch -all -inline -exact -not $chosen $candidate_index]
        foreach index [lindex $serves $candidate_index] { dict incr serving $index -1 }
    }
    return [list $chosen $open]
}

set reaches {}
foreach point $demand { lappend reaches $reach([lindex $point 2]) }
set all_candidates {}
for {set index 0} {$index < [llength $candidates]} {incr index} { lappend all_candidates $index }
lassign [greedy_cover $demand $reaches $all_candidates] islands unserved
if {$unserved} { error "spare islands leave $unserved demand points unserved" }

# The pclk registers get a pclk flop within the row reach: from islands
# already chosen where they can, from new islands where they cannot.
set pclk_points {}
set pclk_reaches {}
foreach inst $pclk_registers {
    lappend pclk_points [inst_centre $inst]
    lappend pclk_reaches $reach(row)
}
set pclk_islands {}
if {[llength $pclk_points]} {
    lassign [greedy_cover $pclk_points $pclk_reaches $islands] pclk_islands unserved
    if {$unserved} {
        lassign [greedy_cover $pclk_points $pclk_reaches $all_candidates $islands] pclk_islands unserved
        if {$unserved} { error "pclk spare flops leave $unserved registers unserved" }
        foreach index $pclk_islands { if {$index ni $islands} { lappend islands $index } }
    }
}

# Every island within reach of a pclk register gets a pclk flop, so that a
# fix of the register file finds more than one.
foreach index $islands {
    if {$index in $pclk_islands} continue
    foreach point $pclk_points {
        if {[box_distance $point [lindex $candidates $index]] <= $reach(row)} {
            lappend pclk_islands $index
            break
        }
    }
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set clock_net(clk)  [[$block findBTerm clk] getNet]
set clock_net(pclk) [[$block findBTerm pclk] getNet]

proc output_mterm {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
    }
    error "[$master getName] has no output"
}

# Islands are numbered from south-west to north-east.
set ordered {}
foreach index $islands { lappend ordered [list {*}[lindex $candidates $index] $index] }
set ordered [lsort -integer -index 1 [lsort -integer -index 0 $ordered]]

set report [open [file dirname $::env(FLOW_OUT)]/spares.rpt w]
puts $report [format "%-7s %9s %9s  %-5s" island x_um y_um flop_b]
set number 0
set area 0
set placed_boxes {}
foreach item $ordered {
    lassign $item x y index
    set prefix [format "spare_%02d" $number]
    foreach box $placed_boxes {
        lassign $box other_x other_y
        if {abs($other_x - $x) < $island_width && abs($other_y - $y) < 2 * $row_height} {
            error "spare islands at [to_um $x] [to_um $y] and [to_um $other_x] [to_um $other_y] overlap"
        }
    }
    lappend placed_boxes [list $x $y]
    set flop_b_domain [expr {$index in $pclk_islands ? "pclk" : "clk"}]

    # The tie nets are named apart from the tie cells, since a netlist cannot
    # hold a wire and a cell of the same name.
    set tie_nets {}
    foreach tie $row_tie level {low high} {
        dict set tie_nets $tie [odb::dbNet_create $block ${prefix}_$level]
    }

    foreach row $island_rows tie $row_tie offset {0 1} {
        set row_y [expr {$y + $offset * $row_height}]
        set orient [dict get $orient_by_y $row_y]
        set cursor $x
        foreach role $row {
            set master [$db findMaster [dict get $spare_masters $role]]
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            incr cursor [$master getWidth]
            set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]

            switch -glob -- $role {
                flop_* {
                    set domain [expr {$role eq "flop_b" ? $flop_b_domain : "clk"}]
                    [$inst findITerm D] connect [dict get $tie_nets tie_lo]
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm CLK] connect $clock_net($domain)
                }
                tie_* {
                    [$inst findITerm [output_mterm $master]] connect [dict get $tie_nets $role]
                    $inst setDoNotTouch 1
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect [dict get $tie_nets $tie] }
                    }
                    $inst setDoNotTouch 1
                }
            }
        }
    }
    foreach net [dict values $tie_nets] { $net setDoNotTouch 1 }
    puts $report [format "%-7s %9.3f %9.3f  %-5s" $prefix [to_um $x] [to_um $y] $flop_b_domain]
    incr number
}
close $report
puts [format "spare islands: %d, %d cells, %.2f um2, %d with a pclk flop" \
    $number [expr {$number * [llength [dict keys $spare_masters]]}] $area [llength $pclk_islands]]
