# ==============================================================================
# floorplan_ingress_shifted.tcl    Ingress port 3 pins moved 30 um west
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set pins  {}
foreach bterm [$block getBTerms] {
    if {![string match ing3_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - 30.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
        }
    }
}
foreach pin $pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
}
puts "case: [llength $pins] ingress port 3 pins moved"
