# ==============================================================================
# spares_island_too_far.tcl    Islands removed around the first island
# ==============================================================================

# Every island with a cell within 35 um of the first island's clk flop goes,
# the first included, so the rows under that flop lie beyond the 30 um bound.
set block [ord::get_db_block]
set first [[$block findInst spare_00_flop_a] getBBox]
set reach [expr {35 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

set near {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d\d_} [$inst getName] prefix]} continue
    set box [$inst getBBox]
    set gap [expr {max(0, [$first xMin] - [$box xMax], [$box xMin] - [$first xMax]) +
                   max(0, [$first yMin] - [$box yMax], [$box yMin] - [$first yMax])}]
    if {$gap <= $reach} { dict set near $prefix 1 }
}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d\d_} [$inst getName] prefix] && [dict exists $near $prefix]} { odb::dbInst_destroy $inst }
}
puts "case: islands removed: [dict keys $near]"
