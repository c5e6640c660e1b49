# ==============================================================================
# check_spares.tcl    Spare-cell islands against the plan's bounds
# ==============================================================================
#
# Environment: CHECK_DEF (layout checked); CHECK_START (layout written where
# the islands were created); CHECK_EDIT (optional script that alters the
# layout first, for the failing cases); CHECK_USED (optional list of the
# spares that a metal-only change used, written by its stage); SPARE_ROW_BOUND
# and SPARE_PORT_BOUND (optional, in um). Exits 1 on any miss.

foreach name {CHECK_DEF CHECK_START} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { error "$name is not set or not readable" }
}

source flow/config.tcl
source flow/scan.tcl
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0
proc um {value} { return [expr {$value / double($::dbu)}] }
proc miss {text} { puts "MISS  $text"; incr ::misses }
proc pass {text} { puts "ok    $text" }

# One result line for an item, then its first findings.
proc result {text findings} {
    if {![llength $findings]} {
        pass $text
        return
    }
    miss "$text ([llength $findings] missed)"
    foreach finding [lrange $findings 0 11] { miss $finding }
    if {[llength $findings] > 12} { puts "      and [expr {[llength $findings] - 12}] more" }
}

proc setting {name default} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { return $default }
    if {![string is double -strict $::env($name)]} { error "$name is not a number: $::env($name)" }
    return $::env($name)
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

set row_bound    [setting SPARE_ROW_BOUND 30]
set port_bound   [setting SPARE_PORT_BOUND 20]
set row_step     1.0
set macro_halo   2.0
set grid_pitch   [expr {round(10.0 * $dbu)}]
set port_groups  {ing* cmd_* eg_* map_* hrq_*}
set port_cells   2

# role          master               tie net of its inputs
set roles {
    flop_a      SDFHx1_ASAP7_75t_R   tie_lo
    flop_b      SDFHx1_ASAP7_75t_R   tie_lo
    tie_lo      TIELOx1_ASAP7_75t_L  {}
    tie_hi      TIEHIx1_ASAP7_75t_L  {}
    inv_a       INVx1_ASAP7_75t_L    tie_lo
    inv_b       INVx1_ASAP7_75t_L    tie_lo
    buf         BUFx2_ASAP7_75t_L    tie_lo
    nand_a      NAND2x1_ASAP7_75t_L  tie_lo
    nand_b      NAND2x1_ASAP7_75t_L  tie_lo
    nor_a       NOR2x1_ASAP7_75t_L   tie_lo
    nor_b       NOR2x1_ASAP7_75t_L   tie_lo
    xnor        XNOR2x1_ASAP7_75t_L  tie_lo
    and         AND2x2_ASAP7_75t_L   tie_hi
    or          OR2x2_ASAP7_75t_L    tie_hi
    xor         XOR2x1_ASAP7_75t_L   tie_hi
    aoi         AOI22x1_ASAP7_75t_L  tie_hi
    oai         OAI22x1_ASAP7_75t_L  tie_hi
    ao          AO22x1_ASAP7_75t_L   tie_hi
    delay       HB2xp67_ASAP7_75t_R  tie_lo
}
set flop_domains {flop_a {clk} flop_b {clk pclk}}

set role_masters {}
foreach {role master tie} $roles {
    if {[[ord::get_db] findMaster $master] eq "NULL"} { error "master $master is not in the kit views" }
    dict set role_masters $role $master
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

set islands {}
set findings {}
set pool_cells 0
set pool_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr pool_cells
    set master [$inst getMaster]
    set pool_area [expr {$pool_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![regexp {^spare_(\d\d)_(.+)$} $name -> number role]} {
        lappend findings "island cell $name: name not spare_<nn>_<role>"
        continue
    }
    dict set islands $number $role $inst
}

foreach number [lsort [dict keys $islands]] {
    set cells [dict get $islands $number]
    foreach {role master tie} $roles {
        if {![dict exists $cells $role]} {
            lappend findings "island $number: no $role"
        } elseif {[set found [[[dict get $cells $role] getMaster] getName]] ne $master} {
            lappend findings "island $number: $role is $found, not $master"
        }
    }
    foreach role [dict keys $cells] {
        if {$role ni [dict keys $role_masters]} { lappend findings "island $number: unknown role $role" }
    }
}
if {![dict size $islands]} { lappend findings "island cells: none named spare_<nn>_<role> in the layout" }
result [format "islands: %d, %d cells, %.2f um2" [dict size $islands] $pool_cells $pool_area] $findings

proc box_of {insts} {
    set boxes [lmap inst $insts {$inst getBBox}]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

set island_boxes {}
set island_names {}
foreach number [lsort [dict keys $islands]] {
    lappend island_boxes [box_of [dict values [dict get $islands $number]]]
    lappend island_names "spare_$number"
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

proc is_register {inst} { return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]] }
proc is_repeater {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers whose D a net reaches through repeaters and at most two other
# cells
proc registers_after {net {cells 2}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
            continue
        }
        set left [expr {[is_repeater $inst] ? $cells : $cells - 1}]
        if {$left < 0 || [[$inst getMaster] isBlock]} continue
        set output [output_iterm $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend found {*}[registers_after [$output getNet] $left]
        }
    }
    return $found
}

# Registers that drive a net through repeaters and at most two other cells
proc registers_before {net {cells 2}} {
    set driver [driver_iterm $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[is_register $inst]} { return [list $inst] }
    set left [expr {[is_repeater $inst] ? $cells : $cells - 1}]
    if {$left < 0 || [[$inst getMaster] isBlock]} { return {} }
    set found {}
    foreach input [signal_inputs $inst] {
        lappend found {*}[registers_before [$input getNet] $left]
    }
    return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set group 0
    foreach pattern $port_groups { if {[string match $pattern $name]} { set group 1 } }
    if {!$group || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set found [registers_after [$bterm getNet] $port_cells]
    } else {
        set found [registers_before [$bterm getNet] $port_cells]
    }
    foreach inst $found { dict set port_registers [$inst getName] $inst }
}

set crc_registers {}
set registers {}
set unclocked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || ![is_register $inst]} continue
    set domain [domain_of $inst]
    if {$domain eq ""} {
        lappend unclocked "register $name: no clock port found"
        continue
    }
    set near [dict exists $port_registers $name]
    if {[string match *crc_q* $name]} {
        dict set crc_registers $name $inst
        set near 1
    }
    dict lappend registers $domain [list $inst $near]
}
if {![dict size $port_registers] || ![dict size $crc_registers]} {
    error "found [dict size $port_registers] port registers and [dict size $crc_registers] CRC registers"
}

# ------------------------------------------------------------------------------
# Distance bounds
# ------------------------------------------------------------------------------

# Each box is listed in every grid cell within reach of it, so that a point
# finds every box within reach in its own cell.
proc grid_boxes {name boxes reach} {
    upvar #0 $name grid
    array unset grid
    set pitch $::grid_pitch
    set index 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set i [expr {($x0 - $reach) / $pitch}]} {$i <= ($x1 + $reach) / $pitch} {incr i} {
            for {set j [expr {($y0 - $reach) / $pitch}]} {$j <= ($y1 + $reach) / $pitch} {incr j} {
                lappend grid($i,$j) $index
            }
        }
        incr index
    }
}

# Manhattan distance from a point to the nearest box, and that box. A point
# with no box within reach is measured against every box.
proc nearest {name boxes reach x y} {
    upvar #0 $name grid
    set key "[expr {$x / $::grid_pitch}],[expr {$y / $::grid_pitch}]"
    set best Inf
    set best_index -1
    if {[info exists grid($key)]} {
        foreach index $grid($key) {
            lassign [lindex $boxes $index] x0 y0 x1 y1
            set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
            if {$distance < $best} { set best $distance; set best_index $index }
        }
    }
    if {$best > $reach} {
        set index 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
            if {$distance < $best} { set best $distance; set best_index $index }
            incr index
        }
    }
    return [list $best $best_index]
}

# One set of points or registers against its bound: count, worst and the
# findings beyond the bound, the farthest first.
proc report {label singular target bound count worst_at far} {
    set text [format "%s within %.1f um of %s: %d measured" $label $bound $target $count]
    set findings {}
    if {$count} {
        append text [format ", worst %.2f um at %s" {*}$worst_at]
    } else {
        lappend findings "$singular: none found"
    }
    foreach item [lsort -real -decreasing -index 0 $far] {
        lassign $item distance where from
        lappend findings [format "%s %s %.2f um from %s" $singular $where $distance $from]
    }
    result $text $findings
}

# Row points, every step along every row, outside macros and their halos
proc measure_rows {name boxes names reach} {
    set step [expr {round($::row_step * $::dbu)}]
    set halo [expr {round($::macro_halo * $::dbu)}]
    set keepouts {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set count 0
    set worst -1
    set worst_at {}
    set far {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row_keepouts {}
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$y > $y0 && $y < $y1} { lappend row_keepouts [list $x0 $x1] }
        }
        set xs {}
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} { lappend xs $x }
        lappend xs [$box xMax]
        foreach x $xs {
            set covered 0
            foreach span $row_keepouts {
                if {$x > [lindex $span 0] && $x < [lindex $span 1]} { set covered 1; break }
            }
            if {$covered} continue
            incr count
            lassign [nearest $name $boxes $reach $x $y] distance index
            set where [format "(%.2f, %.2f)" [um $x] [um $y]]
            if {$distance > $worst} {
                set worst $distance
                set worst_at [list [um $distance] $where]
            }
            if {$distance > $reach} { lappend far [list [um $distance] $where [lindex $names $index]] }
        }
    }
    return [list $count $worst_at $far]
}

proc measure_registers {name boxes names reach insts} {
    set count 0
    set worst -1
    set worst_at {}
    set far {}
    foreach inst $insts {
        lassign [centre $inst] x y
        incr count
        lassign [nearest $name $boxes $reach $x $y] distance index
        if {$distance > $worst} {
            set worst $distance
            set worst_at [list [um $distance] [$inst getName]]
        }
        if {$distance > $reach} { lappend far [list [um $distance] [$inst getName] [lindex $names $index]] }
    }
    return [list $count $worst_at $far]
}

set row_reach  [expr {round($row_bound * $dbu)}]
set port_reach [expr {round($port_bound * $dbu)}]

if {![llength $island_boxes]} {
    miss "distance bounds: no islands to measure from"
} else {
    grid_boxes row_grid $island_boxes $row_reach
    report "row points" "row point" "an island" $row_bound \
        {*}[measure_rows row_grid $island_boxes $island_names $row_reach]

    grid_boxes port_grid $island_boxes $port_reach
    report "port registers" "port register" "an island" $port_bound \
        {*}[measure_registers port_grid $island_boxes $island_names $port_reach [dict values $port_registers]]
    report "CRC registers" "CRC register" "an island" $port_bound \
        {*}[measure_registers port_grid $island_boxes $island_names $port_reach [dict values $crc_registers]]
}

# Islands by the domains of their spare flops
set spare_flops {}
foreach number [lsort [dict keys $islands]] {
    set domains {}
    foreach role [dict keys $flop_domains] {
        if {![dict exists $islands $number $role]} continue
        set inst [dict get $islands $number $role]
        if {[domain_of $inst] ni $domains} { lappend domains [domain_of $inst] }
    }
    foreach domain $domains { dict lappend spare_flops $domain $number }
}

# Registers of each domain, measured to the box of the nearest island that
# holds a spare flop of that domain, as the row points are
result "registers in a clock domain: [llength [concat {*}[dict values $registers]]]" $unclocked
foreach domain [lsort [dict keys $registers]] {
    set far_set {}
    set near_set {}
    foreach item [dict get $registers $domain] {
        lassign $item inst near
        if {$near} { lappend near_set $inst } else { lappend far_set $inst }
    }
    if {![dict exists $spare_flops $domain]} {
        miss "$domain registers: no spare flop on $domain for [llength [dict get $registers $domain]] registers"
        continue
    }
    set numbers [dict get $spare_flops $domain]
    set boxes [lmap number $numbers {box_of [dict values [dict get $islands $number]]}]
    set names [lmap number $numbers {string cat spare_ $number}]

    if {[llength $far_set]} {
        grid_boxes flop_grid $boxes $row_reach
        report "$domain registers" "$domain register" "an island with a $domain flop" $row_bound \
            {*}[measure_registers flop_grid $boxes $names $row_reach $far_set]
    }
    if {[llength $near_set]} {
        grid_boxes flop_grid $boxes $port_reach
        report "$domain port and CRC registers" "$domain register" "an island with a $domain flop" $port_bound \
            {*}[measure_registers flop_grid $boxes $names $port_reach $near_set]
    }
}

# ------------------------------------------------------------------------------
# Spares used by a metal-only change
# ------------------------------------------------------------------------------

# Whether a spare left its ties: an input on another net, or a logic output
# that drives a net
proc spare_in_use {inst role tie_nets} {
    set ties [lmap net [dict values $tie_nets] { $net getId }]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($role ni {flop_a flop_b} || [[$iterm getMTerm] getName] eq "D")} {
            if {$net eq "NULL" || [$net getId] ni $ties} { return 1 }
        }
        if {[$iterm isOutputSignal] && $role ni {flop_a flop_b} && $net ne "NULL"
            && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { return 1 }
    }
    return 0
}

# A used spare leaves its ties; every other spare keeps them.
set used {}
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
    set handle [open $::env(CHECK_USED)]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        set name [lindex [split $line \t] 0]
        if {[$block findInst $name] eq "NULL"} { error "used spare $name is not in the layout" }
        dict set used $name 0
    }
    close $handle
    if {![dict size $used]} { error "$::env(CHECK_USED) lists no spare" }
}

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------

set findings {}
set tied 0
set open_outputs 0
foreach number [lsort [dict keys $islands]] {
    set cells [dict get $islands $number]
    set tie_nets {}
    foreach role {tie_lo tie_hi} {
        if {![dict exists $cells $role]} continue
        set output [output_iterm [dict get $cells $role]]
        if {$output eq "" || [$output getNet] eq "NULL"} {
            lappend findings "tie spare_${number}_$role drives no net"
            continue
        }
        set net [$output getNet]
        dict set tie_nets $role $net
        foreach iterm [$net getITerms] {
            if {![string match spare_${number}_* [[$iterm getInst] getName]]} {
                lappend findings "tie net [$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] { lappend findings "tie net [$net getName] reaches port [$bterm getName]" }
    }

    foreach {role master tie} $roles {
        if {$tie eq "" || ![dict exists $cells $role]} continue
        set inst [dict get $cells $role]
        if {[dict exists $used [$inst getName]]} {
            dict set used [$inst getName] [spare_in_use $inst $role $tie_nets]
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend pins $iterm }
        }
        if {[dict exists $flop_domains $role]} { set pins [list [$inst findITerm D]] }
        foreach iterm $pins {
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend findings "tie $pin open"
            } elseif {![dict exists $tie_nets $tie] || [$net getId] != [[dict get $tie_nets $tie] getId]} {
                lappend findings "tie $pin on [$net getName], not the net of spare_${number}_$tie"
            } else {
                incr tied
            }
        }
        if {[dict exists $flop_domains $role]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                lappend findings "tie [$inst getName]/[[$iterm getMTerm] getName] output drives [$net getName]"
            } else {
                incr open_outputs
            }
        }
    }
}
result "ties: $tied inputs on their own island's tie nets, $open_outputs logic outputs open" $findings
if {[dict size $used]} {
    set findings {}
    dict for {name in_use} $used {
        if {!$in_use} { lappend findings "used $name is listed but keeps its ties and an open output" }
    }
    result "used: [dict size $used] spares listed by the change, each rewired" $findings
}

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

# The end of a chain of the given cells, walking back from a pin:
# {port NAME}, {pin INST MTERM} or {open}. The inverters passed are counted
# in the variable named.
proc source_of {iterm through {inversions_name ""}} {
    if {$inversions_name ne ""} { upvar 1 $inversions_name inversions }
    set inversions 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return {open} }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
            }
            return {open}
        }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        if {![regexp $through [[$inst getMaster] getName]] || [llength $inputs] != 1} {
            return [list pin $inst [[$driver getMTerm] getName]]
        }
        if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} { incr inversions }
        set net [[lindex $inputs 0] getNet]
    }
    return {open}
}

proc describe {end} {
    switch -- [lindex $end 0] {
        port    { return "port [lindex $end 1]" }
        pin     { return "[[lindex $end 1] getName]/[lindex $end 2] ([[[lindex $end 1] getMaster] getName])" }
        default { return "an open net" }
    }
}

proc is_scan_flop {inst} { return [string match SDFH* [[$inst getMaster] getName]] }

# Whether a pin reaches a scan input or a scan_out port through repeaters
proc feeds_chain {iterm} {
    set queue [list [$iterm getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return 1 }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[is_scan_flop $inst] && [[$load getMTerm] getName] eq "SI"} { return 1 }
            if {[is_repeater $inst]} {
                set output [output_iterm $inst]
                if {$output ne ""} { lappend queue [$output getNet] }
            }
        }
    }
    return 0
}

set findings {}
set leaves {}
foreach number [lsort [dict keys $islands]] {
    dict for {role allowed} $flop_domains {
        if {![dict exists $islands $number $role]} continue
        set inst [dict get $islands $number $role]
        set name [$inst getName]

        # The repair of the scan enable tree builds it from inverter pairs
        # as well as buffers, so an even count of inverters is accepted.
        set end [source_of [$inst findITerm SE] {^(BUF|INV|HB)} inversions]
        if {$end ne {port scan_en} || $inversions % 2} {
            lappend findings "flop $name SE from [describe $end] through $inversions inverters, not scan_en through buffers"
        }

        set end [source_of [$inst findITerm SI] {^(BUF|INV|HB)}]
        set chained [expr {([lindex $end 0] eq "port" && [string match scan_in* [lindex $end 1]]) ||
                           ([lindex $end 0] eq "pin" && [is_scan_flop [lindex $end 1]] && [lindex $end 2] eq "QN")}]
        if {!$chained} { lappend findings "flop $name SI from [describe $end], not a scan chain" }
        if {![feeds_chain [$inst findITerm QN]]} { lappend findings "flop $name QN reaches no SI or scan_out port" }

        set end [source_of [$inst findITerm CLK] {^(BUF|INV|CKINV)}]
        if {[lindex $end 0] eq "port" && [lindex $end 1] in $allowed} {
            dict incr leaves [lindex $end 1]
        } elseif {[lindex $end 0] eq "pin" && [string match ICG* [[[lindex $end 1] getMaster] getName]]} {
            lappend findings "flop $name CLK gated by [describe $end]"
        } else {
            lappend findings "flop $name CLK from [describe $end], not [join $allowed { or }] through clock buffers"
        }
    }
}
set leaf_text [join [lmap {port count} $leaves {string cat "$count on $port"}] ", "]
result "flops: scan enable, chains and ungated leaves ($leaf_text)" $findings

# ------------------------------------------------------------------------------
# Identity with the layout where the islands were created
# ------------------------------------------------------------------------------

set handle [open $::env(CHECK_START)]
set text [read $handle]
close $handle
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> def_units]} { error "no units in $::env(CHECK_START)" }
set from [string first "\nCOMPONENTS " $text]
set to   [string first "\nEND COMPONENTS" $text]
if {$from < 0 || $to < $from} { error "no components in $::env(CHECK_START)" }

set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
set created {}
foreach statement [lsearch -all -inline -glob [split [string range $text $from $to] ";"] "*- spare_*"] {
    if {![regexp {^\s*-\s+(spare_\S+)\s+(\S+)} $statement -> name master]} continue
    set place [regexp -inline {\+\s*(FIXED|PLACED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?} $statement]
    lassign $place -> status x y orient
    if {$x ne ""} {
        set x [expr {$x * $dbu / $def_units}]
        set y [expr {$y * $dbu / $def_units}]
        set orient [dict get $orients $orient]
    }
    dict set created $name [list $master $status $x $y $orient]
}
unset text

set findings {}
if {![dict size $created]} { lappend findings "identity: no spare cells in $::env(CHECK_START)" }
set same 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![dict exists $created $name]} {
        lappend findings "identity $name added"
        continue
    }
    lassign [dict get $created $name] master status x y orient
    set now_master [[$inst getMaster] getName]
    set now_status [$inst getPlacementStatus]
    set now_x      [[$inst getBBox] xMin]
    set now_y      [[$inst getBBox] yMin]
    set now_orient [$inst getOrient]
    set before     [llength $findings]
    if {$status ne "FIXED"} { lappend findings "identity $name created $status, not FIXED" }
    if {$now_status ne "FIRM"} { lappend findings "identity $name now $now_status, not FIXED" }
    if {$now_master ne $master} { lappend findings "identity $name now $now_master, created $master" }
    if {$now_x != $x || $now_y != $y || $now_orient ne $orient} {
        set was [expr {$x eq "" ? "unplaced" : [format "at (%.3f, %.3f) %s" [um $x] [um $y] $orient]}]
        lappend findings [format "identity %s now at (%.3f, %.3f) %s, created %s" $name [um $now_x] [um $now_y] $now_orient $was]
    }
    if {[llength $findings] == $before} { incr same }
    dict set created $name checked
}
dict for {name value} $created {
    if {$value ne "checked"} { lappend findings "identity $name removed" }
}
result "identity: $same spare cells as created, fixed" $findings

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if {$misses} {
    puts "SPARES CHECK FAILED"
    exit 1
}
puts "SPARES CHECK PASSED"
