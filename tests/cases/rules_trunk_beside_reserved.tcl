# ==============================================================================
# rules_trunk_beside_reserved.tcl    Clock trunk on a track beside a reserved one
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# 20 um of the root clock net on the M7 track east of the first reserved track
set m7      [$tech findLayer M7]
set track_x [lindex [[$block findTrackGrid $m7] getGridX] 1]
set half    [expr {[$m7 getWidth] / 2}]
set y       [expr {([$die yMin] + [$die yMax]) / 2}]
set clock   [[$block findBTerm clk] getNet]
set wire    [odb::dbSWire_create $clock ROUTED]
odb::dbSBox_create $wire $m7 [expr {$track_x - $half}] $y [expr {$track_x + $half}] [expr {$y + 20000}] STRIPE
