# ==============================================================================
# utilization_vt.tcl    Starting utilization and threshold-voltage mix
# ==============================================================================
#
# Environment: CHECK_DEF (a layout), CHECK_STAGE (floorplan: utilization
# against the starting target; final: SLVT share against its limit),
# CHECK_EDIT (optional script that alters the layout first, for the failing
# cases). Exits 1 on any miss.

source flow/config.tcl
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0
proc miss {text} { puts "MISS  $text"; incr ::misses }
proc pass {text} { puts "ok    $text" }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set starting_utilization 0.50
set utilization_margin   0.01
set target_aspect        1.5
set aspect_margin        0.02
set slvt_share_limit     0.35

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Taps, fill and decap serve no function, so they count in neither figure.
set cell_area  0.0
set macro_area 0.0
set physical   0
set flavors    [dict create L 0 R 0 SL 0 other 0]
set flavor_area [dict create L 0.0 R 0.0 SL 0.0 other 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        incr physical
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set flavor other
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor
    dict incr flavors $flavor
    dict set flavor_area $flavor [expr {[dict get $flavor_area $flavor] + $area}]
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
if {$cells == 0} {
    puts "UTILIZATION CHECK FAILED: no cells in $::env(CHECK_DEF)"
    exit 1
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect      [expr {$core_width / $core_height}]

puts [format "core %.2f x %.2f um (%.0f um2), aspect %.3f" $core_width $core_height $core_area $aspect]
puts [format "cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" $cell_area $macro_area [expr {100 * $utilization}]]
if {$stage eq "floorplan"} {
    set text [format "starting utilization %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $starting_utilization}]]
    if {abs($utilization - $starting_utilization) <= $utilization_margin} { pass $text } else { miss $text }
    set text [format "aspect %.3f, target %.1f" $aspect $target_aspect]
    if {abs($aspect / $target_aspect - 1.0) <= $aspect_margin} { pass $text } else { miss $text }
}

# ------------------------------------------------------------------------------
# Threshold-voltage mix
# ------------------------------------------------------------------------------

puts [format "%-6s %8s %7s %10s %7s" flavor cells share "area um2" share]
foreach flavor {L R SL other} {
    set count [dict get $flavors $flavor]
    set area  [dict get $flavor_area $flavor]
    puts [format "%-6s %8d %6.1f%% %10.1f %6.1f%%" $flavor $count [expr {100.0 * $count / $cells}] \
        $area [expr {100.0 * $area / $cell_area}]]
}
puts "cells $cells, taps and fill $physical left out"
set slvt_share [expr {double([dict get $flavors SL]) / $cells}]
if {$stage eq "final"} {
    set text [format "SLVT %.1f%% of %d cells, limit %.0f%%" [expr {100 * $slvt_share}] $cells [expr {100 * $slvt_share_limit}]]
    if {$slvt_share <= $slvt_share_limit} { pass $text } else { miss $text }
    if {[dict get $flavors other]} { miss "[dict get $flavors other] cells of no known flavor" }
}

if {$stage ni {floorplan final}} { miss "unknown stage '$stage'" }
if {$misses} {
    puts "UTILIZATION CHECK FAILED: $stage, $misses misses"
    exit 1
}
puts "UTILIZATION CHECK PASSED: $stage"
