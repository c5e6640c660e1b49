# ==============================================================================
# floorplan.tcl    Outline, macro row, pins, taps and reserved tracks
# ==============================================================================

source flow/config.tcl

read_verilog $::env(FLOW_NETLIST)
link_design xre
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ------------------------------------------------------------------------------
# Macros by query
# ------------------------------------------------------------------------------

set accumulators {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -- $master {
        fakeram_256x128 { lappend accumulators $inst }
        fakeram7_256x32 { set remap_table $inst }
        fakeram_256x64  { set map_queue $inst }
        fakeram7_128x64 { set host_queue $inst }
    }
}

# Banks go west to east in the order of the index in their instance path.
proc bank_index {inst} {
    regexp {(\d+)} [$inst getName] -> index
    return $index
}
set accumulators [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $accumulators]
set slots [llength $accumulators]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The core size comes from the settings: derived once from the frozen
# netlist (3:2 at 50% of cells and SRAMs), so that pins and reserved tracks
# stay where the top level plans them whatever the netlist does.
set bank_channel  12.0
set pin_channel   6.0
set halo          2.0
set edge_margin   1.08
set site_width    0.054
set row_height    0.270

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set acc_width   [um [[[lindex $accumulators 0] getMaster] getWidth]]
set acc_height  [um [[[lindex $accumulators 0] getMaster] getHeight]]
set remap_width [um [[$remap_table getMaster] getWidth]]
set map_width   [um [[$map_queue getMaster] getWidth]]
set map_height  [um [[$map_queue getMaster] getHeight]]
set pairs       [expr {($slots + 1) / 2}]
set pair_width  [expr {2 * $acc_width + $bank_channel}]
set bank_row    [expr {$pairs * $pair_width + ($pairs - 1) * $halo}]

# The remap table and the map queue close the row at its two ends where
# both fit. Where only the remap table fits, the map queue moves into the
# north band under the map update pins, and that band is as tall as the
# queue and its halos.
set closed_row [expr {$bank_row + 2 * ($pin_channel + $halo) + $remap_width + $map_width + 2 * $site_width <= $core_width}]
if {$closed_row} {
    set row_width [expr {$bank_row + 2 * ($pin_channel + $halo) + $remap_width + $map_width}]
} else {
    set row_width [expr {$bank_row + $pin_channel + $halo + $remap_width}]
}

if {$row_width + 2 * $site_width > $core_width} {
    puts "ERROR: the macro row ($row_width um) does not fit the fixed core"
    exit 1
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $edge_margin}] [expr {$core_height + 2 * $edge_margin}]] \
    -core_area [list $edge_margin $edge_margin [expr {$core_width + $edge_margin}] [expr {$core_height + $edge_margin}]]
source $platform/openRoad/make_tracks.tcl

set core        [$block getCoreArea]
set core_x      [um [$core xMin]]
set core_y      [um [$core yMin]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
proc snap_x {x} { return [expr {$::core_x + round(($x - $::core_x) / $::site_width) * $::site_width}] }
proc snap_y {y} { return [expr {$::core_y + round(($y - $::core_y) / $::row_height) * $::row_height}] }

# ------------------------------------------------------------------------------
# Macro row
# ------------------------------------------------------------------------------

# The SRAM pins lie on M4 and are reached only from its tracks, so each
# macro goes on the track grid (place_macro snaps it there).
proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $y]] -orientation $orient
    $inst setPlacementStatus FIRM
}

# The south band holds the ingress, crossbar, walker and command logic, and
# beside a closed row it is given the larger share of the height.
if {$closed_row} {
    set row_y [expr {$core_y + 0.55 * ($core_height - $acc_height)}]
} else {
    set row_y [expr {$core_y + $core_height - $map_height - 2 * $halo - $acc_height}]
}
set row_x  [expr {$core_x + ($core_width - $row_width) / 2}]

set remap_x [expr {$row_x + $pin_channel}]
set remap_y [expr {$row_y + ($acc_height - [um [[$remap_table getMaster] getHeight]]) / 2}]
put_macro $remap_table $remap_x $remap_y R0
set bank_x [expr {$remap_x + $remap_width + $halo}]

# Each pair faces its pin edges into a shared channel: the left macro is
# mirrored, since the kit's SRAMs have every pin on their west edge.
set pair_bounds {}
for {set pair 0} {$pair < $pairs} {incr pair} {
    set pair_x [expr {$bank_x + $pair * ($pair_width + $halo)}]
    lappend pair_bounds [list $pair_x [expr {$pair_x + $pair_width}]]
    set left  [lindex $accumulators [expr {2 * $pair}]]
    set right [lindex $accumulators [expr {2 * $pair + 1}]]
    put_macro $left $pair_x $row_y MY

    # Snapping to the track grid can bring a pair's back within the halo
    # of the pair before it; the pair then steps one site east.
    if {$pair > 0} {
        set previous [lindex $accumulators [expr {2 * $pair - 1}]]
        while {[[$left getBBox] xMin] - [[$previous getBBox] xMax] < [dbu $halo] - 1} {
            set pair_x [expr {$pair_x + $site_width}]
            $left setPlacementStatus PLACED
            put_macro $left $pair_x $row_y MY
        }
    }
    if {$right ne ""} {
        put_macro $right [expr {$pair_x + $acc_width + $bank_channel}] $row_y R0
    }
}
set bank_end [expr {$bank_x + $pairs * $pair_width + ($pairs - 1) * $halo}]

# The map update pins span 30 to 60 um east of the middle of the north
# edge, and a map queue in the north band sits under their centre with its
# pins toward the map update logic in the west.
set middle      [expr {$core_x + $core_width / 2}]
set map_pins_x  [expr {$middle + 30.0}]
if {$closed_row} {
    set map_x [expr {$bank_end + $halo}]
    put_macro $map_queue $map_x [expr {$row_y + ($acc_height - $map_height) / 2}] MY
} else {
    set map_x [expr {$map_pins_x + 15.0 - $map_width / 2}]
    put_macro $map_queue $map_x [expr {$core_y + $core_height - $map_height}] R0
}

# host queue in the south-west corner, pins toward the west edge
put_macro $host_queue [expr {$core_x + $pin_channel}] $core_y R0

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------------------

# Every fourth M7 track belongs to the top level: each gets a routing
# blockage of the track's width over the full height of the block.
set m7        [[ord::get_db_tech] findLayer M7]
set m7_half   [expr {[$m7 getWidth] / 2}]
set die       [$block getDieArea]
set m7_grid   [$block findTrackGrid $m7]
set reserved  0
set track_xs  [$m7_grid getGridX]
for {set index 0} {$index < [llength $track_xs]} {incr index 4} {
    set x [lindex $track_xs $index]
    odb::dbObstruction_create $block $m7 [expr {$x - $m7_half}] [$die yMin] [expr {$x + $m7_half}] [$die yMax]
    incr reserved
}
puts "reserved M7 tracks: $reserved of [llength $track_xs]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc ports_like {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}
proc span {edge from to} { return [format "%s:%.2f-%.2f" $edge $from $to] }

# Ingress port n at the middle of the bank row's quarter n, a pair's width
# wide: with four pairs that is under pair n. Command west of pair 0.
for {set port 0} {$port < 4} {incr port} {
    if {$pairs == 4} {
        lassign [lindex $pair_bounds $port] from to
    } else {
        set centre [expr {$bank_x + ($port + 0.5) * ($bank_end - $bank_x) / 4}]
        set from   [expr {$centre - $pair_width / 2}]
        set to     [expr {$centre + $pair_width / 2}]

        # keep 4 um clear beside the clock and reset window
        if {$from < $middle + 6.0 && $to > $middle - 6.0} {
            if {$centre < $middle} { set to [expr {$middle - 6.0}] } else { set from [expr {$middle + 6.0}] }
        }
    }
    set_io_pin_constraint -pin_names [ports_like "ing${port}_*"] -region [span bottom $from $to]
}
lassign [lindex $pair_bounds 0] first_pair_x
set_io_pin_constraint -pin_names [ports_like {cmd_*}] -region [span bottom $core_x $first_pair_x]

# clock and reset at the middle of the south edge
set_io_pin_constraint -pin_names {clk rst_n} -region [span bottom [expr {$middle - 2}] [expr {$middle + 2}]]

# egress in the middle of the north edge, map update east of it
set egress_half 30.0
set_io_pin_constraint -pin_names [ports_like {eg_*}] \
    -region [span top [expr {$middle - $egress_half}] [expr {$middle + $egress_half}]]
set_io_pin_constraint -pin_names [ports_like {map_*}] \
    -region [span top [expr {$middle + $egress_half}] [expr {$middle + 2 * $egress_half}]]

# host request low on the west edge beside the host queue, APB above it
set west_split [expr {$core_y + $core_height / 3}]
set_io_pin_constraint -pin_names [ports_like {hrq_*}] -region [span left $core_y $west_split]
set_io_pin_constraint -pin_names [ports_like {apb_* irq pclk presetn}] \
    -region [span left $west_split [expr {$core_y + $core_height}]]

set_io_pin_constraint -pin_names [ports_like {scan_*}] -region right:*

# A speed grade takes every signal pin from the release abstract, so that
# it drops into the same top level; place_pins would move them with its
# netlist.
if {$pin_abstract eq ""} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
} else {
    set abstract [open $pin_abstract]
    set placed 0
    set signal 0
    foreach line [split [read $abstract] \n] {
        if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
            set signal 1
        } elseif {[regexp {^\s*(USE (POWER|GROUND)|OBS)} $line]} {
            set signal 0
        } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
        } elseif {$signal && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
                -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -placed_status
            incr placed
        }
    }
    close $abstract
    if {$placed != [llength [$block getBTerms]]} {
        error "pins placed from $pin_abstract: $placed of [llength [$block getBTerms]]"
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

puts [format "core %.3f x %.3f um, row %.2f um, macros and cells %.0f um2 (%.1f%%), %d slots" \
    $core_width $core_height $row_width $placed_area [expr {100 * $placed_area / ($core_width * $core_height)}] $slots]
write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
