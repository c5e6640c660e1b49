# ==============================================================================
# scan_skipped_flop.tcl    A chain that bypasses one of its flops
# ==============================================================================

set block [ord::get_db_block]

# Flops A, B and C in a row of one chain; C then takes its scan input from A.
proc scan_driver {inst} {
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    if {![string match SDFH* [[$source getMaster] getName]]} { return "" }
    return $source
}

foreach third [$block getInsts] {
    if {![string match SDFH* [[$third getMaster] getName]]} continue
    set second [scan_driver $third]
    if {$second eq ""} continue
    set first [scan_driver $second]
    if {$first eq ""} continue
    set scan_in [$third findITerm SI]
    $scan_in disconnect
    $scan_in connect [[$first findITerm QN] getNet]
    puts "case: [$second getName] bypassed"
    break
}
