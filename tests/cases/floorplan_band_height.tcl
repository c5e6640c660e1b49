# ==============================================================================
# floorplan_band_height.tcl    Macro row moved four rows south
# ==============================================================================

# The accumulators and the remap table move together, so that the pairs
# and the row ends still hold.
set block [ord::get_db_block]
set shift [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {fakeram_256x128 fakeram7_256x32}} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [$box xMin] [expr {[$box yMin] - $shift}]
        $inst setPlacementStatus FIRM
    }
}
puts "case: macro row moved [expr {$shift / double([[ord::get_db_tech] getDbUnitsPerMicron])}] um south"
