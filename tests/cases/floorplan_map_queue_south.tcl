# ==============================================================================
# floorplan_map_queue_south.tcl    Map queue moved to the south edge
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [$box xMin] [$core yMin]
        $inst setPlacementStatus FIRM
        puts "case: [$inst getName] moved to the south edge"
    }
}
