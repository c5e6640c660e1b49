# ==============================================================================
# clock_tree.tcl    Insertion delay, skew and clock slew, one corner
# ==============================================================================
#
# Environment: CHECK_DEF (layout with its clock trees), CHECK_CORNER (slow,
# fast or typical), CHECK_MODE (func or shift), CHECK_PARASITICS (a SPEF
# file, extracted here when missing or older than the layout, or
# "placement" for estimates), CHECK_REPORT (figures for hand-off). For the
# failing cases: CHECK_EDIT (script that alters the layout first) and
# CHECK_SDC (constraints in place of the mode's). Exits 1 on any miss.

set corners {}
source flow/config.tcl

set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set layout  $::env(CHECK_DEF)
set source  $::env(CHECK_PARASITICS)

set misses 0
proc miss {text} { puts "MISS  $text"; incr ::misses }
proc pass {text} { puts "ok    $text" }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set insertion_limit 350.0
set skew_limit       80.0
set clock_ports     {clk pclk}

# ------------------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------------------

set corner_tags {slow SS fast FF typical TT}
set tag [dict get $corner_tags $corner]
foreach vt {L R SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]] 0]
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_def $layout
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$source eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    if {![file exists $source] || [file mtime $source] < [file mtime $layout]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        file mkdir [file dirname $source]
        write_spef $source
        puts "extracted $source"
    }
    read_spef $source
    set parasitics "extracted ([file tail $source])"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A clock-path transition limit is caught on its way into the tool, since
# no query returns it.
set clock_slew_limit ""
rename set_max_transition ::sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} { set ::clock_slew_limit $word; break }
        }
    }
    uplevel 1 [list ::sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
set constraints constraints/$mode.sdc
if {$mode eq "func" && [info exists ::env(CHECK_FUNC_SDC)] && $::env(CHECK_FUNC_SDC) ne ""} {
    set constraints $::env(CHECK_FUNC_SDC)
}
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} { set constraints $::env(CHECK_SDC) }
read_sdc $constraints

# A clock gate whose test enable is held at 1 passes no clock edge in the
# timer, which would leave every gated register without an arrival. The
# clock network is the same in both modes, so scan_en is left free here.
set lifted ""
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set lifted ", scan_en left free for the clock gates"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set register_count 0
set macro_names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_names [string map {\\ {}} [$inst getName]]
        incr register_count
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        incr register_count
    }
}

# Arrivals carry the constraints' derates, and are taken again without them.
proc arrivals {pins} {
    set found {}
    foreach pin $pins {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        lappend found [list $late $early]
    }
    return $found
}

set sinks [all_registers -clock_pins -edge_triggered]
if {[llength $sinks] == $register_count} {
    pass "[llength $sinks] clock pins of $register_count registers and SRAMs"
} else {
    miss "[llength $sinks] clock pins found for $register_count registers and SRAMs"
}

set by_clock [dict create]
set unclocked {}
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    set name [expr {[llength $clocks] == 1 ? [get_name $clocks] : ""}]
    if {$name eq ""} {
        lappend unclocked [get_full_name $pin]
    } else {
        dict lappend by_clock $name $pin
    }
}
if {[llength $unclocked]} {
    miss "[llength $unclocked] clock pins reached by no clock or by several, such as [lindex $unclocked 0]"
}

set derated [dict create]
dict for {clock pins} $by_clock { dict set derated $clock [arrivals $pins] }

# The constraints give the clock ports a driving cell, whose delay every
# arrival includes; the arrival at the loads of the port's net shows it.
set entry [dict create]
foreach port $clock_ports {
    set latest 0.0
    foreach pin [get_pins -of_objects [get_nets [[[$block findBTerm $port] getNet] getName]]] {
        if {[get_property $pin direction] eq "input"} {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    dict set entry $port $latest
}
unset_timing_derate
set nominal [dict create]
dict for {clock pins} $by_clock { dict set nominal $clock [arrivals $pins] }

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

# Skew is taken between the latest late arrival and the earliest early one,
# so the derates count against its limit. Nominal figures are for hand-off.
proc figures {rows} {
    set late  {}
    set early {}
    set plain {}
    foreach row $rows {
        lassign $row name master late_value early_value plain_value
        lappend late $late_value
        lappend early $early_value
        lappend plain $plain_value
    }
    set sum 0.0
    foreach value $late { set sum [expr {$sum + $value}] }
    set plain_sum 0.0
    foreach value $plain { set plain_sum [expr {$plain_sum + $value}] }
    set earliest [tcl::mathfunc::min {*}$early]
    set latest   [tcl::mathfunc::max {*}$late]
    set plain_low  [tcl::mathfunc::min {*}$plain]
    set plain_high [tcl::mathfunc::max {*}$plain]
    return [list [llength $rows] $earliest [tcl::mathfunc::min {*}$late] [expr {$sum / [llength $rows]}] $latest \
        [expr {$latest - $earliest}] $plain_low [expr {$plain_sum / [llength $rows]}] $plain_high [expr {$plain_high - $plain_low}]]
}

set row_format "%-5s %-6s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %9.1f %9.1f %9.1f %9.1f"
set report [open $::env(CHECK_REPORT) w]
set pin_list [open [file rootname $::env(CHECK_REPORT)].pins w]
puts $pin_list [format "%-5s %-60s %-22s %7s %7s %7s" clock instance master early late nominal]
puts $report "corner $corner ($tag), mode $mode$lifted, parasitics $parasitics"
puts $report "arrivals at clock pins in ps: early and late with the constraints' derates, nominal without"
puts $report [format "%-5s %-6s %6s %7s %7s %7s %7s %7s %9s %9s %9s %9s" clock sinks count early late mean latest skew \
    "nom min" "nom mean" "nom max" "nom skew"]

foreach clock $clock_ports {
    if {![dict exists $by_clock $clock]} {
        miss "no clock pin on $clock"
        continue
    }
    set rows {}
    set macro_rows {}
    set missing 0
    foreach pin [dict get $by_clock $clock] pair [dict get $derated $clock] nominal_pair [dict get $nominal $clock] {
        lassign $pair late early
        set plain [lindex $nominal_pair 0]
        set known 1
        foreach value [list $late $early $plain] {
            if {![string is double -strict $value] || abs($value) > 1e6} { set known 0 }
        }
        if {!$known} {
            incr missing
            continue
        }
        set inst [get_cells -of_objects $pin]
        set row [list [get_full_name $inst] [get_property $inst ref_name] $late $early $plain]
        lappend rows $row
        puts $pin_list [format "%-5s %-60s %-22s %7.1f %7.1f %7.1f" $clock [lindex $row 0] [lindex $row 1] $early $late $plain]
        if {[get_full_name $inst] in $macro_names} { lappend macro_rows $row }
    }
    if {$missing} { miss "$clock: $missing clock pins without an arrival" }
    if {![llength $rows]} continue

    set all [figures $rows]
    puts $report [format $row_format $clock all {*}$all]
    if {[llength $macro_rows]} { puts $report [format $row_format $clock SRAMs {*}[figures $macro_rows]] }
    puts $report [format "%-5s %-6s %6s %7s %7.1f   at the loads of the port, driving cell included" $clock port "" "" [dict get $entry $clock]]

    lassign $all count earliest lowest mean latest skew
    set text [format "%s: insertion %.1f to %.1f ps, skew %.1f ps over %d pins" $clock $lowest $latest $skew $count]
    if {$latest <= $insertion_limit && $skew <= $skew_limit} {
        pass $text
    } else {
        miss "$text (limits $insertion_limit and $skew_limit ps)"
    }
    foreach row [lsort -index 0 $macro_rows] {
        lassign $row name master late early plain
        puts [format "      %-40s %-16s early %6.1f  late %6.1f  nominal %6.1f ps" $name $master $early $late $plain]
    }
}

set macro_pins 0
dict for {clock pins} $by_clock {
    foreach pin $pins {
        if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} { incr macro_pins }
    }
}
if {$macro_pins == [llength $macro_names]} {
    pass "clock pins of all [llength $macro_names] SRAMs on a tree"
} else {
    miss "$macro_pins of [llength $macro_names] SRAM clock pins on a tree"
}

# ------------------------------------------------------------------------------
# Clock-tree slew
# ------------------------------------------------------------------------------

# Every pin of the trees, walked from the clock ports through buffers,
# inverters and clock gates.
set tree_pins {}
set visited [dict create]
set frontier {}
foreach port $clock_ports { lappend frontier [get_nets [[[$block findBTerm $port] getNet] getName]] }
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set key [get_full_name $net]
        if {[dict exists $visited $key]} continue
        dict set visited $key 1
        foreach pin [get_pins -of_objects $net] {
            lappend tree_pins $pin
            if {[get_property $pin direction] ne "input"} continue
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst eq ""} continue
            if {![regexp {^(BUF|INV|HB|ICG)} [get_property $inst ref_name]]} continue
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                lappend tree_pins $output
                lappend next [get_nets -of_objects $output]
            }
        }
    }
    set frontier $next
}

set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [lsort -unique $tree_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$clock_slew_limit ne "" && $slew > $clock_slew_limit} { incr over }
}
set tree_count [llength [lsort -unique $tree_pins]]
if {$tree_count <= [llength $sinks]} { miss "clock tree walk found only $tree_count pins" }
set text [format "clock slew %.1f ps at worst over %d tree pins (%s)" $worst_slew $tree_count $worst_pin]
if {$clock_slew_limit eq ""} {
    puts "note  $text; the constraints set no clock-path transition limit"
    puts $report "$text, no clock-path limit in the constraints"
} elseif {$over} {
    miss "$text, $over pins over the $clock_slew_limit ps limit"
    puts $report "$text, $over pins over the $clock_slew_limit ps limit"
} else {
    pass "$text, limit $clock_slew_limit ps"
    puts $report "$text, limit $clock_slew_limit ps"
}

puts $report [expr {$misses ? "FAILED with $misses misses" : "PASSED"}]
close $report
close $pin_list

if {$misses} {
    puts "CLOCK TREE CHECK FAILED: $corner $mode, $misses misses"
    exit 1
}
puts "CLOCK TREE CHECK PASSED: $corner $mode"
