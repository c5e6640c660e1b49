# ==============================================================================
# margin_diff.tcl    Slack of every endpoint on one set of parasitics
# ==============================================================================
#
# Environment: MARGIN_DEF (final layout), MARGIN_SIGNOFF (sign-off folder
# holding timing/), MARGIN_MODE, MARGIN_CORNER (SS or FF), MARGIN_SPEF
# (parasitics to time with), MARGIN_TABLE (file for the endpoint rows).
# scripts/margin_diff.py compares the tables of several parasitics.

set corners {}
source flow/config.tcl

set mode    $::env(MARGIN_MODE)
set corner  $::env(MARGIN_CORNER)
set spef    $::env(MARGIN_SPEF)
set table   $::env(MARGIN_TABLE)
foreach file [list $::env(MARGIN_DEF) $spef] {
    if {![file exists $file]} { error "missing $file" }
}

# ------------------------------------------------------------------------------
# Views, layout, constraints and parasitics
# ------------------------------------------------------------------------------

source scripts/timing_views.tcl
read_timing_views $corner [file rootname $table]_liberty
read_def $::env(MARGIN_DEF)

# The constraints as sign-off applied them, written by it in nanoseconds.
set constraints $::env(MARGIN_SIGNOFF)/timing/$mode/$corner/effective.sdc
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $constraints
read_spef $spef
set_cmd_units -time ps -capacitance fF -resistance kohm

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Nets that the file leaves out keep their pin loads alone. The placement
# estimate leaves out a few port nets, for one, and the log counts them.
report_parasitic_annotation

# ------------------------------------------------------------------------------
# Worst path of every endpoint
# ------------------------------------------------------------------------------

proc end_kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    set inst [$pin instance]
    if {[get_property $inst is_memory]} { return macro }
    if {[string match ICG* [get_property $inst ref_name]]} { return gate }
    return [get_property $pin lib_pin_name]
}

proc start_kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    if {[get_property [$pin instance] is_memory]} { return macro }
    return cell
}

set side [expr {$corner eq "SS" ? "max" : "min"}]
set file [open $table w]
puts $file "# scripts/margin_diff.tcl, $mode at $corner, $side, [file tail $spef]: endpoint role slack_ps end_kind\
    start start_kind"
set count 0
foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [$end pin]
    set start [get_property $end startpoint]
    puts $file [join [list [get_full_name $pin] [$end check_role] [format %.3f [expr {[$end slack] * 1e12}]] \
        [end_kind $pin] [get_full_name $start] [start_kind $start]] \t]
    incr count
}
close $file
puts "$side endpoints: $count, worst [format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps"
