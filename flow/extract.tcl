# ==============================================================================
# extract.tcl    Extraction and slack of a routed layout
# ==============================================================================

set corners {slow fast}
source flow/config.tcl

read_def $::env(FLOW_IN).def

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit's rules, with the platform's cut resistances, give the same
# parasitics as sign-off's extraction of the same DEF.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_OUT).spef
}

# Read after the parasitics, so that the port budgets count from the
# register that sign-off chooses (eco.tcl)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable
set summary [open $::env(FLOW_OUT).slack w]
foreach corner $corners {
    set line [format "%-5s setup %7.1f ps  hold %7.1f ps" $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    puts $line
    puts $summary $line
}
close $summary
