# ==============================================================================
# rules_broken.tcl    One breach of each manufacturability rule
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# signal wire along the first reserved M7 track
set m7 [$tech findLayer M7]
set track_x [lindex [[$block findTrackGrid $m7] getGridX] 0]
set half [expr {[$m7 getWidth] / 2}]
set signal [$block findNet rst_n]
set signal_wire [odb::dbSWire_create $signal ROUTED]
odb::dbSBox_create $signal_wire $m7 [expr {$track_x - $half}] [$die yMin] [expr {$track_x + $half}] [expr {[$die yMin] + 20000}] STRIPE

# M4 run on the root clock net, 20 um from any of its pins
set m4 [$tech findLayer M4]
set root [[[$block findBTerm clk] getNet] getName]
set clock [$block findNet $root]
set clock_wire [odb::dbSWire_create $clock ROUTED]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbSBox_create $clock_wire $m4 [expr {[$die xMin] + 20000}] $y [expr {[$die xMin] + 40000}] [expr {$y + 24}] STRIPE

# M7 run on the root clock net, on the track east of the first reserved track
set beside_x [lindex [[$block findTrackGrid $m7] getGridX] 1]
set beside_wire [odb::dbSWire_create $clock ROUTED]
odb::dbSBox_create $beside_wire $m7 [expr {$beside_x - $half}] $y [expr {$beside_x + $half}] [expr {$y + 20000}] STRIPE

# buffer abutting the east edge of the first clock gate
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
        break
    }
}
set box [$gate getBBox]
set crowding [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] crowding_buffer]
$crowding setOrient [$gate getOrient]
$crowding setLocation [$box xMax] [$box yMin]
$crowding setPlacementStatus PLACED
