# ==============================================================================
# power_grid.tcl    Supply nets, core mesh and SRAM connections
# ==============================================================================

source flow/config.tcl

read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# M7 strap places
# ------------------------------------------------------------------------------

# The M7 straps sit between the reserved tracks: VDD in the middle of one
# group of four tracks and VSS in the next, each narrower than the three free
# tracks so that they keep their spacing to top-level wires.
set m7_grid     [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_tracks   [$m7_grid getGridX]
set m7_pitch    [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]
set m7_width    0.032
set core_x      [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set group       [expr {4 * $m7_pitch}]
set first_free  [expr {[lindex $m7_tracks 0] / double($dbu) + 2 * $m7_pitch}]
set first_group [expr {int(ceil(($core_x - $first_free) / $group))}]
set m7_offset   [expr {$first_free + $first_group * $group - $core_x}]
set m7_spacing  [expr {$group - $m7_width}]
set m7_step     [expr {16 * $group}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_step -offset $m7_offset
# M9 is thin (0.4 ohm a square), so the top mesh takes straps close to the
# layers' 2 um width limit at a 10 um pitch for each net.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 3.2 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 3.2 -pitch 10.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V7 arrays need a wider cut pitch than the default to keep their spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The SRAM rails are on M4; the core's M5 straps cross them.
set feed_low  [tcl::mathfunc::min {*}$feed_rows]
set feed_high [tcl::mathfunc::max {*}$feed_rows]
set fed_srams {}
set far_srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) < $feed_low || [$box yMax] / double($dbu) > $feed_high} {
        lappend far_srams $inst
    } else {
        lappend fed_srams $inst
    }
}

# A grid names a master whose every instance falls in it, and any other
# instance by its name as a glob pattern, brackets escaped.
proc sram_pattern {inst} { return [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]] }
set sram_count [dict create]
foreach inst [concat $fed_srams $far_srams] { dict incr sram_count [[$inst getMaster] getName] }
set far_masters {}
foreach inst $far_srams { lappend far_masters [[$inst getMaster] getName] }
set fed_masters {}
set fed_names   {}
foreach inst $fed_srams {
    set master [[$inst getMaster] getName]
    if {$master in $far_masters} {
        lappend fed_names [sram_pattern $inst]
    } elseif {$master ni $fed_masters} {
        lappend fed_masters $master
    }
}
set fed_masters [lsort $fed_masters]
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $fed_masters \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
if {[llength $fed_names]} {
    define_pdn_grid -name fed_srams -voltage_domains CORE -macro -instances $fed_names \
        -halo {2.0 2.0 2.0 2.0}
    add_pdn_connect -grid fed_srams -layers {M4 M5}
}

# An SRAM that reaches beyond the feed rows draws its current furthest from
# the feeds, and the core's sparse M7 straps carried it from M6 to M8 at too
# few places. Its own grid doubles M5 and M6 over it and puts an M7 strap in
# every free group, VDD in the groups of the core's VDD parity.
set far_grids 0
foreach inst $far_srams {
    set sram_x      [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set sram_group  [expr {int(ceil(($sram_x - $first_free) / $group))}]
    if {($sram_group - $first_group) % 2} { incr sram_group }
    set sram_offset [expr {$first_free + $sram_group * $group - $sram_x}]
    set master      [[$inst getMaster] getName]
    set grid        far_[incr far_grids]
    set cells       [expr {[dict get $sram_count $master] == 1 ? [list -cells $master] : [list -instances [sram_pattern $inst]]}]

    define_pdn_grid -name $grid -voltage_domains CORE -macro {*}$cells \
        -halo {2.0 2.0 2.0 2.0}
    add_pdn_stripe -grid $grid -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
    add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing [expr {$group - $m7_width}] \
        -pitch [expr {2 * $group}] -offset $sram_offset
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
}
puts "SRAM grids: [llength $fed_srams] within the feed rows, [llength $far_srams] beyond them"

pdngen

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
