# ==============================================================================
# check_constraints.tcl    Every endpoint constrained, every SDC name matched
# ==============================================================================
#
# Environment: CHECK_DB (a stage's database), CHECK_SDC (one mode's SDC).
# Exits 1 on any finding.

source flow/config.tcl
read_db $::env(CHECK_DB)

# Queries that find nothing are findings, not silent empty lists.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)

set findings 0
foreach item $unmatched {
    puts "MISS  matches nothing: $item"
    incr findings
}

# check_setup prints only what it finds.
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay \
        -loops -generated_clocks
}
set report [string trim $report]
if {$report ne ""} {
    puts $report
    incr findings
}

if {$findings} {
    puts "CONSTRAINT CHECK FAILED: $::env(CHECK_SDC)"
    exit 1
}
puts "CONSTRAINT CHECK PASSED: $::env(CHECK_SDC)"
