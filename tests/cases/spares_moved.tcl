# ==============================================================================
# spares_moved.tcl    A spare inverter one site east of its place
# ==============================================================================

set block [ord::get_db_block]
set inst  [$block findInst spare_00_inv_a]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site}] $y
$inst setPlacementStatus FIRM
