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
set sram_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    lappend sram_masters [$master getName]
    if {[$master getName] eq "fakeram7_128x64"} { set host_queue $inst }
}
set host_master  [[$host_queue getMaster] getName]
set sram_masters [lsearch -all -inline -not -exact [lsort -unique $sram_masters] $host_master]
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

# The host queue draws its current in the south-west corner, furthest from
# the supply feeds, and the core's sparse M7 straps carried it from M6 to M8
# at too few places. Its own grid doubles M5 and M6 over it and puts an M7
# strap in every free group, VDD in the groups of the core's VDD parity.
set host_x      [expr {[[$host_queue getBBox] xMin] / double($dbu)}]
set host_group  [expr {int(ceil(($host_x - $first_free) / $group))}]
if {($host_group - $first_group) % 2} { incr host_group }
set host_offset [expr {$first_free + $host_group * $group - $host_x}]

define_pdn_grid -name host_queue -voltage_domains CORE -macro -cells $host_master \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid host_queue -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid host_queue -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid host_queue -layer M7 -width $m7_width -spacing [expr {$group - $m7_width}] \
    -pitch [expr {2 * $group}] -offset $host_offset
add_pdn_connect -grid host_queue -layers {M4 M5}
add_pdn_connect -grid host_queue -layers {M5 M6}
add_pdn_connect -grid host_queue -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid host_queue -layers {M7 M8}

pdngen

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
