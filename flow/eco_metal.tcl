# ==============================================================================
# eco_metal.tcl    Metal-only change through spare cells
# ==============================================================================

# ECO_STEP picks the session: change, route or final. The route runs in a
# scratch database that cannot become the result, so its wiring is spliced
# into the DEF by scripts/def_splice.py between the sessions.

set corners {slow fast}
source flow/config.tcl

set step    $::env(ECO_STEP)
set work    [file dirname $::env(FLOW_OUT)]
set reports $work/reports
file mkdir $reports

set eco_bottom_layer  M2
set eco_top_layer     M4

# Extracted timing of the layout in this session, at both corners
proc extracted_timing {spef} {
    global platform corners
    source $platform/setRC.tcl
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    free_scan_enable
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Arrival at each pin of the worst setup path through a load pin, and the
# path's slack
proc path_arrivals {corner load} {
    set path [lindex [find_timing_paths -through [get_pins $load] -corner $corner -path_delay max] 0]
    set arrivals [dict create slack [get_property $path slack]]
    foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    return $arrivals
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Change: spare gates from a change list
# ------------------------------------------------------------------------------

# ECO_CHANGE_FILE lists the gates by group and role, ECO_POINTS the nets that
# the points were found on. Each group takes the island nearest to the pins
# it serves that has all its roles, one island a group.
if {$step eq "change" && [info exists ::env(ECO_CHANGE_FILE)]} {
    read_def $::env(FLOW_IN).def
    set block [ord::get_db_block]
    drt::check_drc -output_file $reports/start_drc.rpt

    proc read_table {path} {
        set file [open $path]
        set rows {}
        foreach line [split [read $file] \n] {
            if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
            lappend rows [split $line \t]
        }
        close $file
        return $rows
    }
    proc register_inst {name} {
        global block
        set found {}
        foreach inst [$block getInsts] {
            set plain [string map {\\ {}} [$inst getName]]
            if {[regsub {\$_[A-Za-z0-9_]+_$} $plain {} register] && $register eq $name} { lappend found $inst }
        }
        if {[llength $found] != 1} { error "register $name is found [llength $found] times" }
        return [lindex $found 0]
    }
    proc distance {first second} {
        expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
    }
    proc net_points {net} {
        set points {}
        foreach iterm [$net getITerms] { lappend points [pin_center $iterm] }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        return $points
    }
    proc nearest {points place} {
        set best {}
        foreach point $points {
            set length [distance $point $place]
            if {$best eq "" || $length < $best} { set best $length }
        }
        return $best
    }

    # Points, gates and loads
    set points {}
    foreach row [read_table $::env(ECO_POINTS)] {
        dict set points [lindex $row 0] [lmap name [lrange $row 1 end] {
            set net [$block findNet $name]
            if {$net eq "NULL" && [$block findBTerm $name] ne "NULL"} { set net [[$block findBTerm $name] getNet] }
            if {$net eq "NULL"} { error "point net $name not in the layout" }
            set net
        }]
    }
    set gates {}
    set loads {}
    set groups {}
    foreach row [read_table $::env(ECO_CHANGE_FILE)] {
        switch [lindex $row 0] {
            gate - flop {
                lassign $row kind group role output
                set inputs {}
                foreach pair [lrange $row 4 end] {
                    lassign [split $pair =] pin source
                    lappend inputs $pin $source
                }
                lappend gates [list $kind $group $role $output $inputs]
                if {$group ni $groups} { lappend groups $group }
            }
            load {
                lassign $row kind group register pin source
                lappend loads [list $group $register $pin $source]
            }
            default { error "change line unread: [join $row \t]" }
        }
    }
    set outputs [lmap gate $gates { lindex $gate 3 }]

    # Spare islands by number and role
    set islands {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> number role]} {
            dict set islands $number $role $inst
        }
    }
    proc island_center {number} {
        global islands
        set x {}
        set y {}
        foreach inst [dict values [dict get $islands $number]] {
            set box [$inst getBBox]
            lappend x [$box xMin] [$box xMax]
            lappend y [$box yMin] [$box yMax]
        }
        list [expr {([tcl::mathfunc::min {*}$x] + [tcl::mathfunc::max {*}$x]) / 2}] \
             [expr {([tcl::mathfunc::min {*}$y] + [tcl::mathfunc::max {*}$y]) / 2}]
    }

    # Island of each group, nearest by the sum of its distances to the
    # points it reads, the loads it drives and the islands already chosen
    # for the groups that it shares nets with. Groups may share an island
    # but not a spare.
    set chosen {}
    set taken {}
    foreach group $groups {
        set roles [lmap gate $gates { expr {[lindex $gate 1] eq $group ? [lindex $gate 2] : [continue]} }]
        set best {}
        foreach number [lsort [dict keys $islands]] {
            set missing 0
            foreach role $roles {
                if {![dict exists $islands $number $role] || [dict exists $taken $number $role]} { set missing 1 }
            }
            if {$missing} continue
            set center [island_center $number]
            set cost 0
            foreach gate $gates {
                lassign $gate kind owner role output inputs
                foreach {pin source} $inputs {
                    if {$owner ne $group} continue
                    if {[dict exists $points $source]} {
                        set cost [expr {$cost + [tcl::mathfunc::min {*}[lmap net [dict get $points $source] {
                            nearest [net_points $net] $center }]]}]
                    }
                    set index [lsearch $outputs $source]
                    if {$index >= 0} {
                        set other [lindex $gates $index 1]
                        if {$other ne $group && [dict exists $chosen $other]} {
                            set cost [expr {$cost + [distance [island_center [dict get $chosen $other]] $center]}]
                        }
                    }
                }
                if {$owner ne $group} {
                    foreach {pin source} $inputs {
                        if {[lsearch $outputs $source] >= 0 && [lindex $gates [lsearch $outputs $source] 1] eq $group
                            && [dict exists $chosen $owner]} {
                            set cost [expr {$cost + [distance [island_center [dict get $chosen $owner]] $center]}]
                        }
                    }
                }
            }
            foreach load $loads {
                lassign $load owner register pin source
                if {$owner ne $group} continue
                if {[string match port:* $register]} {
                    set place [nearest [net_points [[$block findBTerm [string range $register 5 end]] getNet]] $center]
                    set cost [expr {$cost + $place}]
                } else {
                    set cost [expr {$cost + [distance [pin_center [[register_inst $register] findITerm $pin]] $center]}]
                }
            }
            if {$best eq "" || $cost < [lindex $best 1]} { set best [list $number $cost] }
        }
        if {$best eq ""} { error "no free island has the roles of group $group" }
        dict set chosen $group [lindex $best 0]
        foreach role $roles { dict set taken [lindex $best 0] $role $group }
        puts [format "group %s: island %s, %.1f um of distances summed" $group [lindex $best 0] [expr {[lindex $best 1] / 1000.0}]]
    }

    # Connections. A spare input leaves its tie net unless that is the
    # tie wanted; new outputs get new nets, and the flop's QN net keeps its
    # chain and gains loads.
    set pins_before {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins_before [$net getName] [lmap iterm [$net getITerms] { $iterm getName }]
    }
    set nets {}
    set used {}
    foreach gate $gates {
        lassign $gate kind group role output
        set inst [dict get $islands [dict get $chosen $group] $role]
        lappend used [list [$inst getName] $group $role $output]
        if {$kind eq "flop"} {
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} { error "[$inst getName] has no QN net" }
            dict set nets $output $net
        } else {
            set iterm {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} { set iterm $candidate }
            }
            if {$iterm eq "" || [$iterm getNet] ne "NULL"} { error "[$inst getName] has no free output" }
            set net [odb::dbNet_create $block $output]
            $iterm connect $net
            dict set nets $output $net
        }
    }
    set cuts {}
    set joins {}
    set route_nets [lmap gate $gates { expr {[lindex $gate 0] eq "gate" ? [lindex $gate 3] : [continue]} }]
    # Longest piece of a net's wire on M2 to M4, where a branch can join it
    proc joinable_length {net} {
        set length 0
        set wire [$net getWire]
        if {$wire eq "NULL"} { return 0 }
        set itr   [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] ni {M2 M3 M4}} continue
            set length [expr {max($length, [$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        }
        return $length
    }

    # Of a point's copies, the nearest with a piece of wire on M2 to M4 long
    # enough for a join in its middle
    proc source_net {group source place} {
        global points nets islands chosen block
        if {$source in {low high}} {
            return [$block findNet spare_[dict get $chosen $group]_$source]
        }
        if {[dict exists $nets $source]} { return [dict get $nets $source] }
        if {![dict exists $points $source]} { error "source $source is no point, tie or new net" }
        set candidates [lmap net [dict get $points $source] { expr {[joinable_length $net] >= 600 ? $net : [continue]} }]
        if {![llength $candidates]} { set candidates [dict get $points $source] }
        set best {}
        foreach net $candidates {
            set length [nearest [net_points $net] $place]
            if {$best eq "" || $length < [lindex $best 1]} { set best [list $net $length] }
        }
        return [lindex $best 0]
    }
    foreach gate $gates {
        lassign $gate kind group role output inputs
        set inst [dict get $islands [dict get $chosen $group] $role]
        foreach {pin source} $inputs {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
            set net [source_net $group $source [pin_center $iterm]]
            set old [$iterm getNet]
            if {$old ne "NULL" && [$old getName] eq [$net getName]} continue
            if {$old ne "NULL"} {
                lappend cuts [list [$old getName] $iterm]
                $iterm disconnect
            }
            $iterm connect $net
            if {[$net getName] ni $route_nets} { dict lappend joins [$net getName] [$iterm getName] }
        }
    }
    # A load is a register's pin, or every cell pin on an input port's net
    # but the spares that the change put there
    foreach load $loads {
        lassign $load group register pin source
        if {[string match port:* $register]} {
            set iterms [lmap iterm [[[$block findBTerm [string range $register 5 end]] getNet] getITerms] {
                expr {[string match spare_* [[$iterm getInst] getName]] ? [continue] : $iterm}
            }]
        } else {
            set iterms [list [[register_inst $register] findITerm $pin]]
        }
        foreach iterm $iterms {
            set old [$iterm getNet]
            lappend cuts [list [$old getName] $iterm]
            $iterm disconnect
            $iterm connect [dict get $nets $source]
        }
    }

    # The tie nets of a used island are routed anew: their held wire would
    # end beside the pins that left them.
    set reroute {}
    foreach number [lsort -unique [dict values $chosen]] {
        foreach tie {low high} {
            set name spare_${number}_$tie
            if {$name in [lmap cut $cuts { lindex $cut 0 }]} { lappend reroute $name }
        }
    }
    set cuts [lmap cut $cuts { expr {[lindex $cut 0] in $reroute ? [continue] : $cut} }]

    set plan [open $work/plan.tsv w]
    foreach name $reroute { puts $plan "reroute\t$name" }
    set branch 0
    dict for {name pins} $joins {
        puts $plan "join\t$name\t[join $pins ,]\teco[incr branch]_branch"
    }
    foreach name $route_nets { puts $plan "route\t$name" }
    foreach cut $cuts {
        lassign $cut name iterm
        puts $plan "cut\t$name\t[$iterm getName]"
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            puts $plan "shape\t$name\tcut\t[$iterm getName]\t[$layer getName]\t[$rect xMin]\t[$rect yMin]\t[$rect xMax]\t[$rect yMax]"
        }
    }
    foreach name [lsort -unique [lmap cut $cuts { lindex $cut 0 }]] {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm getName] ni [dict get $pins_before $name]} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                puts $plan "shape\t$name\tkeep\t[$iterm getName]\t[$layer getName]\t[$rect xMin]\t[$rect yMin]\t[$rect xMax]\t[$rect yMax]"
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    puts $plan "shape\t$name\tkeep\t[$bterm getName]\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
                }
            }
        }
    }
    close $plan

    set list [open $work/spares_used.tsv w]
    puts $list "# spare\tgroup\trole\tnet"
    foreach entry $used { puts $list [join $entry \t] }
    close $list
    puts "used [llength $used] spares in [dict size $chosen] islands, [llength $route_nets] new nets, [dict size $joins] joined nets, [llength $cuts] cut pins, [llength $reroute] tie nets routed anew"
    write_def $work/changed.def
    exit
}

# ------------------------------------------------------------------------------
# Change: inverter pairs from spare islands in front of loads
# ------------------------------------------------------------------------------

# ECO_CHANGES holds entries separated by commas, each a load pin and the
# two spare inverters that are put in front of it, in order from the net.
if {$step eq "change"} {
    read_def $::env(FLOW_IN).def
    set block [ord::get_db_block]
    drt::check_drc -output_file $reports/start_drc.rpt
    extracted_timing $work/before.spef

    set changes {}
    foreach entry [split $::env(ECO_CHANGES) ,] {
        lappend changes [regexp -all -inline {\S+} $entry]
    }

    # Pins of every net before the change
    set pins_before {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins_before [$net getName] [lmap iterm [$net getITerms] { $iterm getName }]
    }

    set plan [open $work/plan.tsv w]
    set before [open $work/timing_before.tsv w]
    set cuts {}
    set number 0
    foreach change $changes {
        lassign $change load_name first_name second_name
        incr number
        set load [$block findITerm $load_name]
        if {$load eq "NULL" || [$load getNet] eq "NULL"} { error "load pin $load_name not found or not connected" }
        set net [$load getNet]
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend driver [$iterm getName] }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend driver [$bterm getName] }
        }
        if {[llength $driver] != 1} { error "[$net getName] has no single driver" }
        foreach corner $corners {
            dict for {pin arrival} [path_arrivals $corner $load_name] {
                puts $before "$number\t$corner\t$pin\t$arrival"
            }
        }

        # Spare inputs come off their tie nets.
        set spares {}
        foreach name [list $first_name $second_name] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "spare $name not found" }
            set input  {}
            set output {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]}  { lappend input $iterm }
                if {[$iterm isOutputSignal]} { lappend output $iterm }
            }
            if {[llength $input] != 1 || [llength $output] != 1 || [$output getNet] ne "NULL"} {
                error "$name is not a free spare inverter"
            }
            set tie [$input getNet]
            if {$tie ne "NULL"} {
                lappend cuts [list [$tie getName] $input]
                $input disconnect
            }
            lappend spares $input $output
        }
        lassign $spares first_input first_output second_input second_output

        # net, first spare, new net, second spare, new net, load
        lappend cuts [list [$net getName] $load]
        $load disconnect
        $first_input connect $net
        set inverted [odb::dbNet_create $block eco${number}_inverted]
        set restored [odb::dbNet_create $block eco${number}_restored]
        $first_output connect $inverted
        $second_input connect $inverted
        $second_output connect $restored
        $load connect $restored

        puts $plan "join\t[$net getName]\t[$first_input getName]\teco${number}_branch"
        puts $plan "route\t[$inverted getName]"
        puts $plan "route\t[$restored getName]"
        puts $plan "change\t$number\t[$net getName]\t[lindex $driver 0]\t[$first_input getName]\t[$first_output getName]\t[$second_input getName]\t[$second_output getName]\t$load_name"
    }
    close $before

    # Cut pins and the pins that the old wiring still serves
    foreach cut $cuts {
        lassign $cut name iterm
        puts $plan "cut\t$name\t[$iterm getName]"
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            puts $plan "shape\t$name\tcut\t[$iterm getName]\t[$layer getName]\t[$rect xMin]\t[$rect yMin]\t[$rect xMax]\t[$rect yMax]"
        }
    }
    foreach name [lsort -unique [lmap cut $cuts { lindex $cut 0 }]] {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm getName] ni [dict get $pins_before $name]} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                puts $plan "shape\t$name\tkeep\t[$iterm getName]\t[$layer getName]\t[$rect xMin]\t[$rect yMin]\t[$rect xMax]\t[$rect yMax]"
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    puts $plan "shape\t$name\tkeep\t[$bterm getName]\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
                }
            }
        }
    }
    close $plan

    write_def $work/changed.def
    exit
}

# ------------------------------------------------------------------------------
# Plan of the change
# ------------------------------------------------------------------------------

set route_nets {}
set joins {}
set changes {}
set plan [open $work/plan.tsv]
foreach line [split [string trim [read $plan]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        route - reroute { lappend route_nets [lindex $fields 1] }
        join   { dict set joins [lindex $fields 1] [lrange $fields 2 3] }
        change { lappend changes [lrange $fields 1 end] }
    }
}
close $plan

# ------------------------------------------------------------------------------
# Route: the new connections alone, in a scratch session
# ------------------------------------------------------------------------------

# The router moves whatever regular wiring it sees, so every net but the new
# ones is held as special wiring, which it leaves in place. A joined net is
# held with all its old pins, and its new branch is routed as a net of its
# own, to a scratch pin on one of the old M2-M4 wires near the spare.
if {$step eq "route"} {
    read_def $work/pruned.def
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set itr   [odb::dbWireShapeItr]
    set shape [odb::dbShape]

    # Layer names and box of a wire shape; a via counts on both metals.
    proc shape_layers {shape} {
        if {![$shape isVia]} { return [list [[$shape getTechLayer] getName]] }
        set via [shape_via $shape]
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    proc shape_box {shape} {
        return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    proc shape_via {shape} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        return $via
    }

    # Layer and box of each part of a wire shape: one for a wire, three or
    # more for a via
    proc shape_boxes {shape} {
        if {![$shape isVia]} { return [list [[$shape getTechLayer] getName] [shape_box $shape]] }
        set via [shape_via $shape]
        set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        set boxes {}
        foreach box [$via getBoxes] {
            lappend boxes [[$box getTechLayer] getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                                            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
        return $boxes
    }

    # The same shape as special wiring
    proc hold_shape {swire shape} {
        if {[$shape isVia]} {
            set via [shape_via $shape]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [[$via getBBox] xMin]}] \
                [expr {[$shape yMin] - [[$via getBBox] yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] {*}[shape_box $shape] NONE
        }
    }
    proc box_distance {box x y} {
        lassign $box x1 y1 x2 y2
        return [expr {max($x1 - $x, $x - $x2, 0) + max($y1 - $y, $y - $y2, 0)}]
    }
    proc overlaps {first second} {
        lassign $first a1 b1 a2 b2
        lassign $second c1 d1 c2 d2
        return [expr {$a1 <= $c2 && $c1 <= $a2 && $b1 <= $d2 && $d1 <= $b2}]
    }
    proc grown {box margin} {
        lassign $box x1 y1 x2 y2
        return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }

    # A net whose old wiring all served the cut load is routed anew.
    set emptied {}
    dict for {name join} $joins {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            lappend emptied [list $name [lindex $join 0] new 0.0]
            dict unset joins $name
            lappend route_nets $name
            puts "$name has no old wiring left and is routed as a new net"
        }
    }

    # Old shapes of each joined net, each a list of its layers' boxes, and
    # the region searched for its join: 2 um around the spare's input beyond
    # the nearest old M2-M4 shape.
    set own {}
    set regions {}
    dict for {name join} $joins {
        lassign [pin_center [$block findITerm [lindex [split [lindex $join 0] ,] 0]]] x y
        set nearest {}
        $itr begin [[$block findNet $name] getWire]
        while {[$itr next $shape]} {
            set boxes [shape_boxes $shape]
            dict lappend own $name [list [$shape isVia] $boxes]
            foreach {layer box} $boxes {
                if {[[$tech findLayer $layer] getRoutingLevel] ni {2 3 4}} continue
                set distance [box_distance $box $x $y]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
        }
        if {$nearest eq ""} { error "$name has no M2-M4 wire to join" }
        dict set regions $name [grown [list $x $y $x $y] [expr {$nearest + 2000}]]
    }

    # Other shapes on M2 to M4 in the regions: wires of other nets, pins
    # and obstructions of cells
    set foreign {}
    foreach name [dict keys $joins] { dict set foreign $name {} }
    proc collect {layer box} {
        global foreign regions tech
        if {[[$tech findLayer $layer] getRoutingLevel] ni {2 3 4}} return
        dict for {name region} $regions {
            if {[overlaps $box $region]} { dict lappend foreign $name [list $layer $box] }
        }
    }
    foreach inst [$block getInsts] {
        set inside 0
        dict for {name region} $regions {
            if {[overlaps [shape_box [$inst getBBox]] $region]} { set inside 1 }
        }
        if {!$inside} continue
        foreach iterm [$inst getITerms] {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                collect [$layer getName] [shape_box $rect]
            }
        }
        set transform [$inst getTransform]
        foreach obstruction [[$inst getMaster] getObstructions] {
            set rect [odb::Rect]
            $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
            $transform apply $rect
            collect [[$obstruction getTechLayer] getName] [shape_box $rect]
        }
    }

    # Hold every other net
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $route_nets || [dict exists $joins [$net getName]]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            $itr begin $wire
            while {[$itr next $shape]} {
                foreach layer [shape_layers $shape] { collect $layer [shape_box $shape] }
                hold_shape $swire $shape
            }
            odb::dbWire_destroy $wire
            incr held
        }
        $net setSpecial
    }
    puts "held the wiring of $held nets as special wiring"

    set join_lengths {}
    set rerouted {}

    # Join points, on an old M2-M4 shape near the spare's input:
    # - a via's pad that no other shape of the net covers, as where a cut
    #   load's wire came down from M5. The pad becomes the scratch pin.
    # - a stretch of wire that no other shape of the net touches, of which
    #   the pin takes 0.1 um. The held wire leaves a gap of two pitches on
    #   each side, because in this session it is another net, and pieces
    #   of two pitches at least. The pin's ends, which the real wire does not
    #   have, break line-end rules where other shapes stand within two
    #   pitches, so such a place is taken only if a clear one is more than
    #   2 um farther.
    dict for {name join} $joins {
        lassign $join pin_name branch_name
        lassign [pin_center [$block findITerm [lindex [split $pin_name ,] 0]]] x y
        set shapes [dict get $own $name]
        set nearest {}
        set clear_nearest {}
        foreach candidate $shapes {
            lassign $candidate is_via boxes
            foreach {layer_name box} $boxes {
                set layer [$tech findLayer $layer_name]
                if {[$layer getRoutingLevel] ni {2 3 4}} continue
                set pitch [$layer getPitch]
                if {$is_via} {
                    set covered 0
                    foreach other $shapes {
                        if {$other eq $candidate} continue
                        foreach {other_layer other_box} [lindex $other 1] {
                            if {$other_layer eq $layer_name && [overlaps $other_box $box]} { set covered 1 }
                        }
                    }
                    if {$covered} continue
                    set distance [box_distance $box $x $y]
                    set place [list $distance $layer_name $box pad $box $pitch $candidate]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest $place }
                    set clear 1
                    foreach other [lsearch -all -inline -index 0 [dict get $foreign $name] $layer_name] {
                        if {[overlaps [lindex $other 1] [grown $box [expr {2 * $pitch}]]]} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear && ($clear_nearest eq "" || $distance < [lindex $clear_nearest 0])} { set clear_nearest $place }
                    continue
                }
                set neighbours [lsearch -all -inline -index 0 [dict get $foreign $name] $layer_name]
                set reach [expr {50 + 2 * $pitch}]
                lassign $box x1 y1 x2 y2
                set along [expr {$x2 - $x1 > $y2 - $y1 ? "x" : "y"}]
                lassign [expr {$along eq "x" ? [list $x1 $x2] : [list $y1 $y2]}] low high
                set first [expr {$low + $reach + 2 * $pitch}]
                set last  [expr {$high - $reach - 2 * $pitch}]
                for {set center $first} {$center <= $last} {incr center $pitch} {
                    if {$along eq "x"} {
                        set window  [list [expr {$center - $reach}] $y1 [expr {$center + $reach}] $y2]
                        set pin_box [list [expr {$center - 50}] $y1 [expr {$center + 50}] $y2]
                    } else {
                        set window  [list $x1 [expr {$center - $reach}] $x2 [expr {$center + $reach}]]
                        set pin_box [list $x1 [expr {$center - 50}] $x2 [expr {$center + 50}]]
                    }
                    set distance [box_distance $pin_box $x $y]
                    if {$clear_nearest ne "" && $distance >= [lindex $clear_nearest 0]} continue
                    set free 1
                    foreach other $shapes {
                        if {$other eq $candidate} continue
                        foreach {other_layer other_box} [lindex $other 1] {
                            if {$other_layer eq $layer_name && [overlaps $other_box $window]} { set free 0 }
                        }
                    }
                    if {!$free} continue
                    set place [list $distance $layer_name $pin_box gap $window $pitch $candidate]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest $place }
                    set clear 1
                    foreach other $neighbours {
                        if {[overlaps [lindex $other 1] [grown $pin_box [expr {2 * $pitch}]]]} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} { set clear_nearest $place }
                }
            }
        }
        if {$nearest eq ""} { error "$name has no free M2-M4 shape to join" }
        set best $nearest
        if {$clear_nearest ne "" && [lindex $clear_nearest 0] <= [lindex $nearest 0] + 2000} { set best $clear_nearest }
        lassign $best distance layer_name pin_box kind window pitch candidate

        # A net with no clear join and no wire above M4 is routed anew with
        # its new pins, since a scratch pin's ends would crowd its neighbours.
        set low_only [expr {$best ne $clear_nearest}]
        foreach own_shape $shapes {
            foreach {layer box} [lindex $own_shape 1] {
                if {$layer ni {M1 M2 M3 M4 V0 V1 V2 V3}} { set low_only 0 }
            }
        }
        if {$low_only} {
            set net [$block findNet $name]
            odb::dbWire_destroy [$net getWire]
            dict unset joins $name
            lappend route_nets $name
            lappend rerouted $name
            lappend join_lengths [list $name $pin_name reroute [expr {$distance / 1000.0}]]
            puts [format "reroute %s with %s, no clear join, %.2f um from its wire" $name $pin_name [expr {$distance / 1000.0}]]
            continue
        }
        dict set joins $name [list $pin_name $branch_name $layer_name $pin_box $kind $window $pitch $candidate]
        puts [format "join %s on the %s %s at %s, %.2f um from %s%s" $name $layer_name \
                  [expr {$kind eq "pad" ? "pad of a via" : "wire"}] $pin_box [expr {$distance / 1000.0}] \
                  $pin_name [expr {$best eq $clear_nearest ? "" : ", not clear"}]]
        lappend join_lengths [list $name $pin_name $layer_name [expr {$distance / 1000.0}]]
    }
    set file [open $work/joins.tsv w]
    foreach entry [concat $join_lengths $emptied] { puts $file [join $entry \t] }
    close $file
    set plan [open $work/plan.tsv a]
    foreach name $rerouted { puts $plan "reroute\t$name" }
    close $plan

    # Joined nets, held with the pad or gap of their join; the spare's input
    # moves to the branch net, which ends on the scratch pin.
    dict for {name join} $joins {
        lassign $join pin_name branch_name layer_name pin_box kind window pitch candidate
        set net [$block findNet $name]
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin [$net getWire]
        while {[$itr next $shape]} {
            set boxes [shape_boxes $shape]
            if {[list [$shape isVia] $boxes] ne $candidate} {
                hold_shape $swire $shape
            } elseif {$kind eq "pad"} {
                foreach {layer box} $boxes {
                    if {$layer ne $layer_name} { odb::dbSBox_create $swire [$tech findLayer $layer] {*}$box NONE }
                }
            } else {
                lassign [lindex $boxes 1] x1 y1 x2 y2
                lassign $window w1 v1 w2 v2
                if {$x2 - $x1 > $y2 - $y1} {
                    set pieces [list [list $x1 $y1 $w1 $y2] [list $w2 $y1 $x2 $y2]]
                } else {
                    set pieces [list [list $x1 $y1 $x2 $v1] [list $x1 $v2 $x2 $y2]]
                }
                foreach piece $pieces {
                    odb::dbSBox_create $swire [$tech findLayer $layer_name] {*}$piece NONE
                }
            }
        }
        odb::dbWire_destroy [$net getWire]
        $net setSpecial

        set branch [odb::dbNet_create $block $branch_name]
        foreach name_of_pin [split $pin_name ,] {
            set pin [$block findITerm $name_of_pin]
            $pin disconnect
            $pin connect $branch
        }
        set bterm [odb::dbBTerm_create $branch $branch_name]
        $bterm setIoType INPUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$pin_box
        $bpin setPlacementStatus PLACED
    }

    set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
    global_route -verbose
    detailed_route -output_drc $reports/eco_metal_drc.rpt -bottom_routing_layer $eco_bottom_layer \
        -top_routing_layer $eco_top_layer -verbose 1
    write_def $work/scratch.def

    # Violations of the held net at a scratch pin's ends and in the gaps
    # beside it are not in the real layout, where the old wire goes on. One
    # between the new branch and a third net is.
    set file [open $reports/eco_metal_drc.rpt]
    set text [read $file]
    close $file
    set violations [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
    set real [expr {[regexp -all {violation type:} $text] - [llength $violations] / 8}]
    set at_pins 0
    foreach {- type sources x1 y1 x2 y2 layer_name} $violations {
        set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * 1000)} }]
        set scratch 0
        dict for {name join} $joins {
            lassign $join pin_name branch_name pin_layer pin_box kind window pitch
            if {"net:$name" in $sources && $layer_name eq $pin_layer
                && [overlaps $box [grown $window [expr {2 * $pitch}]]]} {
                set scratch 1
            }
        }
        if {$scratch} { incr at_pins } else { incr real }
        puts "violation: $type $sources $box $layer_name[expr {$scratch ? ", at a scratch pin's end" : ""}]"
    }
    puts "violations of the new wiring: $real, at scratch pins' ends: $at_pins"
    if {$real} { error "$real routing violations, see $reports/eco_metal_drc.rpt" }
    exit
}

# ------------------------------------------------------------------------------
# Final: spliced layout, fill and supply connections
# ------------------------------------------------------------------------------

if {$step eq "final"} {
    read_def $work/eco.def
    set block [ord::get_db_block]
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose

    # The DEF carries no dont_touch: it is set again on the spare logic and
    # ties, and on the tie nets, as the island builder left it.
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match spare_* [$inst getName]] || [string match SDF* $master]} continue
        $inst setDoNotTouch 1
        if {![string match TIE* $master]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
    }

    write_db  $::env(FLOW_OUT).odb
    write_def $::env(FLOW_OUT).def
    write_verilog $::env(FLOW_OUT).v

    # Rules and wiring of the whole layout, against the start
    proc violation_count {file} {
        set report [open $file]
        set count [regexp -all {violation type:} [read $report]]
        close $report
        return $count
    }
    drt::check_drc -output_file $reports/final_drc.rpt
    set violations_before [violation_count $reports/start_drc.rpt]
    set violations_after  [violation_count $reports/final_drc.rpt]
    set wiring_faults     [check_wiring -verbose]
    extracted_timing $work/after.spef

    # --------------------------------------------------------------------------
    # Paths through the spares of a change list
    # --------------------------------------------------------------------------

    # Each joined pin with its distance to the join, and each used spare's
    # output, with the worst setup slack at SS and hold slack at FF through it
    if {[info exists ::env(ECO_CHANGE_FILE)]} {
        proc through {pin corner delay} {
            set path [lindex [find_timing_paths -through [get_pins $pin] -corner $corner -path_delay $delay] 0]
            if {$path eq ""} { error "no timed path through $pin" }
            set points [get_property $path points]
            list [get_property $path slack] [get_full_name [get_property [lindex $points 0] pin]] \
                [get_full_name [get_property [lindex $points end] pin]]
        }
        set report [open $reports/eco_metal.rpt w]
        puts $report [format "%-22s %-28s %6s %9s %9s  %s" net pin um "setup SS" "hold FF" "worst setup path"]
        set file [open $work/joins.tsv]
        foreach line [split [string trim [read $file]] \n] {
            lassign [split $line \t] net pins layer length
            foreach pin [split $pins ,] {
                lassign [through $pin slow max] setup from to
                lassign [through $pin fast min] hold
                puts $report [format "%-22s %-28s %6.2f %9.1f %9.1f  %s to %s" $net $pin $length $setup $hold $from $to]
            }
        }
        close $file
        set file [open $work/spares_used.tsv]
        foreach line [split [string trim [read $file]] \n] {
            if {[string index $line 0] eq "#"} continue
            lassign [split $line \t] spare group role net
            set output ""
            foreach iterm [[$block findInst $spare] getITerms] {
                if {[$iterm isOutputSignal]} { set output [$iterm getName] }
            }
            lassign [through $output slow max] setup from to
            lassign [through $output fast min] hold
            puts $report [format "%-22s %-28s %6s %9.1f %9.1f  %s to %s" $net $output "" $setup $hold $from $to]
        }
        close $file
        foreach corner $corners {
            puts $report [format "%-5s setup %7.1f ps  hold %7.1f ps" $corner \
                              [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
        }
        puts $report "rule violations: $violations_before at the start, $violations_after after the change"
        puts $report "wiring faults: $wiring_faults"
        close $report
        if {$violations_after > $violations_before || $wiring_faults} {
            error "the change leaves rule violations or wiring faults, see $reports"
        }
        exit
    }

    # --------------------------------------------------------------------------
    # Delay of each spare pair, before and after
    # --------------------------------------------------------------------------

    set before {}
    set file [open $work/timing_before.tsv]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] number corner pin arrival
        dict set before $number $corner $pin $arrival
    }
    close $file

    set report [open $reports/eco_metal.rpt w]
    puts $report [format "%-3s %-5s %-28s %8s %8s %8s %8s %8s %8s" change corner spare \
                      "cell ps" "wire ps" "load um" "driver" "total" slack]
    foreach change $changes {
        lassign $change number net driver first_input first_output second_input second_output load
        set driver [get_full_name [expr {[llength [get_pins -quiet $driver]] ? [get_pins $driver] : [get_ports $driver]}]]
        set arrivals_before {}
        foreach corner $corners {
            set after [path_arrivals $corner $load]
            set old [dict get $before $number $corner]
            set driver_added [expr {[dict get $after $driver] - [dict get $old $driver]}]
            set load_pin     [get_full_name [get_pins $load]]
            set total_added  [expr {[dict get $after $load_pin] - [dict get $old $load_pin]}]
            set slack [dict get $after slack]
            foreach {input output next} [list $first_input $first_output $second_input $second_input $second_output $load] {
                lassign [lmap pin [list $input $output $next] { get_full_name [get_pins $pin] }] input_pin output_pin next_pin
                set cell [expr {[dict get $after $output_pin] - [dict get $after $input_pin]}]
                set wire [expr {[dict get $after $next_pin] - [dict get $after $output_pin]}]
                lassign [pin_center [$block findITerm $output]] x1 y1
                lassign [pin_center [$block findITerm $next]] x2 y2
                set distance [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / 1000.0}]
                puts $report [format "%-3s %-5s %-28s %8.1f %8.1f %8.2f %8.1f %8.1f %8.1f" $number $corner \
                                  [file dirname $input] $cell $wire $distance $driver_added $total_added $slack]
            }
        }
    }
    foreach corner $corners {
        puts $report [format "%-5s setup %7.1f ps  hold %7.1f ps" $corner \
                          [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    puts $report "rule violations: $violations_before at the start, $violations_after after the change"
    puts $report "wiring faults: $wiring_faults"
    close $report
    if {$violations_after > $violations_before || $wiring_faults} {
        error "the change leaves rule violations or wiring faults, see $reports"
    }
    exit
}

error "ECO_STEP must be change, route or final"
