# ==============================================================================
# timing_paths.tcl    Path and hold-buffer data of one mode and corner
# ==============================================================================
#
# Environment: PATHS_BUILD (build folder holding final/xre.def), PATHS_SIGNOFF
# (sign-off folder holding parasitics/ and timing/), PATHS_MODE (func or
# shift), PATHS_CORNER (SS, FF or TT), PATHS_OUT (folder for the tables),
# PATHS_TRIALS (number of worst setup path groups to try cell changes on, 0
# for none). scripts/timing_paths.py turns the tables into reports.

set corners {}
source flow/config.tcl

set build   $::env(PATHS_BUILD)
set signoff $::env(PATHS_SIGNOFF)
set mode    $::env(PATHS_MODE)
set corner  $::env(PATHS_CORNER)
set trials  [expr {[info exists ::env(PATHS_TRIALS)] ? $::env(PATHS_TRIALS) : 0}]
set out     $::env(PATHS_OUT)/${mode}_$corner
file mkdir $out

# ------------------------------------------------------------------------------
# Views, layout, constraints and parasitics
# ------------------------------------------------------------------------------

source scripts/timing_views.tcl
read_timing_views $corner $out/liberty
read_def $build/final/xre.def

# The constraints as sign-off applied them, written by it in nanoseconds.
set constraints $signoff/timing/$mode/$corner/effective.sdc
set parasitics  $signoff/parasitics/$corner.spef
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $constraints
read_spef $parasitics
set_cmd_units -time ps -capacitance fF -resistance kohm

# Sign-off times on-chip variation with recovery and clock-gate checks.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

# ------------------------------------------------------------------------------
# Port budgets and their reference pins
# ------------------------------------------------------------------------------

# Port delays count from the clock arrival at a reference register, so the
# launch and capture of a port path are that pin's arrival.
set budget    [dict create]
set reference [dict create]
set sdc [open $constraints]
while {[gets $sdc line] >= 0} {
    if {![regexp {^set_(input|output)_delay ([-0-9.e]+) .*-(min|max) .*\[get_ports \{([^\}]+)\}\]$} $line \
            -> direction value side port]} continue
    dict set budget $port $side [expr {$value * 1000.0}]
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
        dict set reference $port $pin
    }
}
close $sdc

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

set worst [open $out/worst.tsv w]
puts $worst "# scripts/timing_paths.tcl, $mode at $corner, [file tail $constraints], [file tail $parasitics]"
puts $worst "max\t[ps [sta::worst_slack_cmd max]]"
puts $worst "min\t[ps [sta::worst_slack_cmd min]]"
close $worst

# ------------------------------------------------------------------------------
# Worst path of every endpoint
# ------------------------------------------------------------------------------

set clock_pin [dict create]
proc launch_pin {inst} {
    if {![dict exists $::clock_pin $inst]} {
        set found ""
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin is_register_clock]} { set found $pin; break }
        }
        dict set ::clock_pin $inst $found
    }
    return [dict get $::clock_pin $inst]
}

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    if {[get_property [$pin instance] is_memory]} { return macro }
    return cell
}

proc pin_label {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    return [get_property $pin lib_pin_name]
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} { return - }
    return [get_name $clock]
}

# One row per endpoint: the check, its figures, and the data path as
# pin;arrival;master;direction points. A pin arrival read from the timer
# drops the path ends that it found, so the ends are read out first and the
# launch arrivals after.
proc write_paths {side file} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
        set points {}
        foreach point [get_property $end points] { lappend points [list [$point pin] [$point arrival]] }
        lappend found [list [$end check_role] [$end slack] [$end data_arrival_time] [$end data_required_time] \
            [$end margin] [$end target_clk_delay] [clock_name [get_property $end startpoint_clock]] \
            [clock_name [$end target_clk]] [$end is_path_delay] [$end pin] $points]
    }

    set arrival_side [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
    foreach path $found {
        lassign $path role slack arrival required margin capture start_clock end_clock path_delay last points
        set first [lindex $points 0 0]
        set launch 0.0
        set start_budget 0.0
        if {[$first is_top_level_port]} {
            set port [get_full_name $first]
            if {[dict exists $::budget $port $side]} { set start_budget [dict get $::budget $port $side] }
            if {[dict exists $::reference $port]} {
                set launch [get_property [get_pins [dict get $::reference $port]] $arrival_side]
            }
        } else {
            set clock [launch_pin [$first instance]]
            if {$clock ne ""} { set launch [get_property $clock $arrival_side] }
        }
        # Every path delay of the constraints ignores clock latency, which the
        # points still carry: the launch is taken as their offset.
        if {$path_delay} {
            set launch [expr {([lindex $points end 1] - $arrival) * 1e12}]
            set capture 0.0
        }

        set row [list $side $role [ps $slack] [ps $arrival] [ps $required] [ps $margin] [format %.3f $launch] \
            [ps $capture] $start_clock $end_clock $path_delay [pin_kind $first] [pin_kind $last] [pin_label $last] \
            [format %.3f $start_budget]]
        foreach point $points {
            lassign $point pin time
            if {[$pin is_top_level_port]} {
                set master port
            } else {
                set master [get_property [$pin instance] ref_name]
            }
            lappend row "[get_full_name $pin];[ps $time];$master;[get_property $pin direction]"
        }
        puts $file [join $row \t]
    }
    return [llength $found]
}

set paths [open $out/paths.tsv w]
puts $paths "# scripts/timing_paths.tcl, $mode at $corner: side role slack arrival required margin launch capture\
    start_clock end_clock path_delay start_kind end_kind end_pin start_budget points"
foreach side {max min} {
    puts "$side paths: [write_paths $side $paths]"
}
close $paths

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

source scripts/hold_buffers.tcl
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }

# A buffer on a net held constant by case analysis has no arrival.
proc pin_delay {input output side} {
    set from [get_property $input $side]
    set to   [get_property $output $side]
    if {![string is double -strict $from] || ![string is double -strict $to] || abs($from) > 1e6 || abs($to) > 1e6} {
        return nan
    }
    format %.3f [expr {$to - $from}]
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Cells by threshold voltage, fill and taps aside, for the cost of a swap.
set flavours [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} continue
    dict incr flavours $vt
}
set cells [open $out/cells.tsv w]
puts $cells "# scripts/timing_paths.tcl: placed cells by threshold voltage, fill and taps aside"
dict for {vt count} $flavours { puts $cells "$vt\t$count" }
close $cells

set buffers [open $out/buffers.tsv w]
puts $buffers "# scripts/timing_paths.tcl, $mode at $corner: buffer master area late_delay early_delay source ends"
set hold_list [hold_buffers]
foreach entry $hold_list {
    set inst [lindex $entry 0]
    set name [get_full_name $inst]
    set master [[$block findInst $name] getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}]
    set input  [get_pins -of_objects $inst -filter "direction == input"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set late  [pin_delay $input $output arrival_max_rise]
    set early [pin_delay $input $output arrival_min_rise]
    puts $buffers [join [list $name [$master getName] [format %.5f $area] $late $early \
        [chain_source $inst] {*}[chain_ends $inst]] \t]
}
close $buffers

# ------------------------------------------------------------------------------
# Scan connections and their clocks
# ------------------------------------------------------------------------------

# Each SI pin and scan output is traced back through buffers and inverters
# to the QN pin or scan input that drives it. A flop's leaf is the driver of
# its clock pin, and its gate domain the first clock gate above that leaf.
set hold_names [dict create]
foreach entry $hold_list { dict set hold_names [get_full_name [lindex $entry 0]] 1 }

# The driver is the name of the pin or input port found and the driving
# instance, if any, with the buffers passed.
proc scan_driver {net} {
    set buffers 0
    set held 0
    for {set level 0} {$level < 64 && $net ne ""} {incr level} {
        set port [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {$port ne ""} { return [list [get_full_name $port] "" $buffers $held] }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set inst [$driver instance]
        set cell [$inst liberty_cell]
        if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
            return [list [get_full_name $driver] $inst $buffers $held]
        }
        incr buffers
        if {[dict exists $::hold_names [get_full_name $inst]]} { incr held }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
    return [list - "" $buffers $held]
}

# Leaf and gate domain of a flop, by name
set domains [dict create]
proc flop_clocking {flop} {
    set net [get_nets -quiet -of_objects [launch_pin $flop]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { return {- ungated} }
    set leaf [get_full_name [$driver instance]]
    if {![dict exists $::domains $leaf]} {
        set domain ungated
        for {set level 0} {$level < 64 && $driver ne ""} {incr level} {
            set inst [$driver instance]
            if {[string match ICG* [get_property $inst ref_name]]} { set domain [get_full_name $inst]; break }
            set inputs [get_pins -of_objects $inst -filter "direction == input"]
            set clock_input [lindex $inputs 0]
            foreach pin $inputs {
                if {[llength [get_property $pin clocks]]} { set clock_input $pin }
            }
            set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_input] -filter "direction == output"]
        }
        dict set ::domains $leaf $domain
    }
    return [list $leaf [dict get $::domains $leaf]]
}

proc scan_row {file load load_flop driver} {
    lassign $driver from from_flop buffers held
    set from_clocking {- -}
    if {$from_flop ne ""} { set from_clocking [flop_clocking $from_flop] }
    set to_clocking {- -}
    if {$load_flop ne ""} { set to_clocking [flop_clocking $load_flop] }
    puts $file [join [list $from $load [lindex $from_clocking 0] [lindex $to_clocking 0] \
        [lindex $from_clocking 1] [lindex $to_clocking 1] $buffers $held] \t]
}

if {$mode eq "shift"} {
    set scan [open $out/scan.tsv w]
    puts $scan "# scripts/timing_paths.tcl, $mode: driver load driver_leaf load_leaf driver_domain load_domain\
        buffers hold_buffers"
    foreach inst [all_registers -cells] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ne "SI"} continue
            scan_row $scan [get_full_name $pin] $inst [scan_driver [get_nets -quiet -of_objects $pin]]
        }
    }
    foreach port [get_ports scan_out*] {
        # A port net carries the port's name.
        scan_row $scan [get_full_name $port] "" [scan_driver [get_nets [get_full_name $port]]]
    }
    close $scan
}

# ------------------------------------------------------------------------------
# Cell trials on the worst setup paths
# ------------------------------------------------------------------------------

# Each trial changes cells in the timer alone, on the extracted parasitics,
# without placement or extraction again, and takes the change back after.
proc base_name {pin} {
    if {[$pin is_top_level_port]} { return [regsub {\[\d+\]$} [get_full_name $pin] {}] }
    return [regsub {\$.*$} [regsub -all {\[\d+\]} [get_full_name [$pin instance]] {}] {}]
}

# The block's worst slack when no endpoint is given
proc endpoint_slack {pin} {
    if {$pin eq ""} { return [ps [sta::worst_slack_cmd max]] }
    set found [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $found]} { return nan }
    return [ps [[lindex $found 0] slack]]
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { return 0.0 }
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}
}

proc usable {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}

proc faster_vt {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} { return "" }
    set twin ${stem}SL
    if {![llength [get_lib_cells -quiet */$twin]] || ![usable $twin]} { return "" }
    return $twin
}

proc drive_value {master} {
    if {![regexp {x(\d+)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_} $master -> whole part]} { return 0 }
    expr {$whole + ($part eq "" ? 0 : double("0.$part"))}
}

proc stronger {master} {
    if {![regexp {^(.*)x\d+(?:p\d+)?[A-Za-z]*_ASAP7_75t_(R|L|SL)$} $master -> function vt]} { return "" }
    set best ""
    set best_drive 1e9
    set own [drive_value $master]
    foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {![regexp "^[string map {( \\( ) \\) . \\.} $function]x\\d" $name] || ![usable $name]} continue
        set drive [drive_value $name]
        if {$drive > $own && $drive < $best_drive} { set best $name; set best_drive $drive }
    }
    return $best
}

# changes: {instance master} pairs. The masters before and after go to the
# table, so that their leakage can be read from the libraries.
proc trial {kind end_pin changes} {
    set old {}
    set area 0.0
    set swapped {}
    foreach change $changes {
        lassign $change inst master
        set was [get_property $inst ref_name]
        lappend old [list $inst $was]
        lappend swapped "$was>$master"
        set area [expr {$area + [master_area $master] - [master_area $was]}]
    }
    set before [endpoint_slack $end_pin]
    foreach change $changes { replace_cell {*}$change }
    set after [endpoint_slack $end_pin]
    set worst_after [ps [sta::worst_slack_cmd max]]
    foreach change $old { replace_cell {*}$change }
    return [list $kind [llength $changes] $before $after $worst_after [format %.4f $area] [join $swapped ,]]
}

proc neighbour_slack {args} {
    set found [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $found]} { return nan }
    return [ps [[lindex $found 0] slack]]
}

if {$trials > 0} {
    set groups [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
        set pins [lmap point [get_property $end points] { $point pin }]
        set key [join [list [base_name [lindex $pins 0]] [base_name [$end pin]] [pin_label [$end pin]] \
            [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]]] |]
        if {![dict exists $groups $key]} { dict set groups $key [list [$end pin] $pins] }
        if {[dict size $groups] >= $trials} break
    }

    set file [open $out/trials.tsv w]
    puts $file "# scripts/timing_paths.tcl, $mode at $corner: end_pin start_pin trial cells slack_before slack_after\
        worst_after area_um2 masters; then the slack of paths into the start register and out of the end register"
    dict for {key group} $groups {
        lassign $group end_pin pins
        set first [lindex $pins 0]
        set swaps {}
        set sizes {}
        foreach pin [lrange $pins 1 end] {
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set inst [$pin instance]
            if {[dict exists $registers [get_full_name $inst]] || [get_property $inst is_memory]} continue
            set master [get_property $inst ref_name]
            set twin [faster_vt $master]
            if {$twin ne ""} { lappend swaps [list $inst $twin] }
            set bigger [stronger $master]
            if {$bigger ne ""} { lappend sizes [list $inst $bigger] }
        }
        set names [list [get_full_name $end_pin] [get_full_name $first]]
        puts $file [join [concat $names [trial vt $end_pin $swaps]] \t]
        puts $file [join [concat $names [trial size $end_pin $sizes]] \t]

        set upstream nan
        set downstream nan
        if {![$first is_top_level_port] && ![get_property [$first instance] is_memory]} {
            set inputs [get_pins -of_objects [$first instance] -filter "direction == input"]
            set upstream [neighbour_slack -to $inputs]
        }
        if {![$end_pin is_top_level_port] && ![get_property [$end_pin instance] is_memory]} {
            set outputs [get_pins -of_objects [$end_pin instance] -filter "direction == output"]
            set downstream [neighbour_slack -from $outputs]
        }
        puts $file [join [concat $names [list neighbours $upstream $downstream]] \t]
    }

    # Every path within a window of the worst slack at once
    foreach window {20 50} {
        set limit [expr {[sta::worst_slack_cmd max] * 1e12 + $window}]
        set found [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
            -slack_max $limit]
        set pins {}
        foreach end $found {
            foreach point [lrange [get_property $end points] 1 end] { lappend pins [$point pin] }
        }
        set swaps [dict create]
        foreach pin $pins {
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set inst [$pin instance]
            if {[dict exists $registers [get_full_name $inst]] || [get_property $inst is_memory]} continue
            set twin [faster_vt [get_property $inst ref_name]]
            if {$twin ne ""} { dict set swaps [get_full_name $inst] [list $inst $twin] }
        }
        puts $file [join [concat [list within$window "[llength $found] paths"] [trial vt "" [dict values $swaps]]] \t]
    }
    close $file
}

# ------------------------------------------------------------------------------
# Slack without derates
# ------------------------------------------------------------------------------

unset_timing_derate
set nominal [open $out/nominal.tsv w]
puts $nominal "# scripts/timing_paths.tcl, $mode at $corner without derates, as paths.tsv"
foreach side {max min} {
    write_paths $side $nominal
}
close $nominal
puts "tables written to $out"
