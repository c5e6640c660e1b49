# ==============================================================================
# eco_paths.tcl    Slack through the cells of an ECO
# ==============================================================================
#
# Environment: ECO_DEF (routed DEF), ECO_SIGNOFF (sign-off folder holding
# parasitics/ and timing/), ECO_CORNER (SS or FF), ECO_CELLS (instance name
# pattern of the ECO's cells), ECO_REPORT (report file). Times func mode on
# sign-off's parasitics and constraints, and fails when no path runs through
# the cells.

set corners {}
source flow/config.tcl

set corner $::env(ECO_CORNER)
source scripts/timing_views.tcl
read_timing_views $corner [file dirname $::env(ECO_REPORT)]/liberty_$corner
read_def $::env(ECO_DEF)

set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(ECO_SIGNOFF)/timing/func/$corner/effective.sdc
read_spef $::env(ECO_SIGNOFF)/parasitics/$corner.spef
set_cmd_units -time ps -capacitance fF -resistance kohm
sta::set_analysis_type_cmd on_chip_variation

# ------------------------------------------------------------------------------
# Paths through each cell
# ------------------------------------------------------------------------------

set cells [get_cells $::env(ECO_CELLS)]
if {![llength $cells]} {
    puts "MISS no cell matches $::env(ECO_CELLS)"
    exit 1
}

set report [open $::env(ECO_REPORT) w]
puts $report "# scripts/eco_paths.tcl, func at $corner, sign-off parasitics"
puts $report [format "%-34s %12s %12s" cell "setup (ps)" "hold (ps)"]
set worst {max 1e9 min 1e9}
foreach cell [lsort -dictionary [lmap cell $cells { get_full_name $cell }]] {
    set line [format "%-34s" $cell]
    foreach side {max min} {
        set paths [find_timing_paths -through [get_pins $cell/*] -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
            puts "MISS no $side path through $cell"
            exit 1
        }
        set slack [get_property [lindex $paths 0] slack]
        append line [format " %12.1f" $slack]
        if {$slack < [dict get $worst $side]} { dict set worst $side $slack }
    }
    puts $report $line
}
puts $report [format "%-34s %12.1f %12.1f" worst [dict get $worst max] [dict get $worst min]]
close $report
puts "ECO PATHS PASSED: [llength $cells] cells at $corner"
