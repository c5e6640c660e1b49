# ==============================================================================
# layout_picture.tcl    Picture of the routed layout for the README
# ==============================================================================
#
# Environment: IMAGE_DEF (the routed layout), IMAGE_PNG (the picture).
# Run in the layout tool's GUI, offscreen.

# The GUI stays open after an error, so every error ends the session here.
if {[catch {

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# M1 holds the row rails alone, so it shows where cells stand. The signal
# wiring on M2 to M7 covers the halos and channels at this scale, and M8 and
# M9 carry the power mesh alone, so none of them is drawn.
gui::set_display_controls "Layers/*"             visible false
gui::set_display_controls "Tracks/*"             visible false
gui::set_display_controls "Rows/*"               visible false
gui::set_display_controls "Blockages/*"          visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*"     visible false
gui::set_display_controls "Misc/Scale bar"       visible false
gui::set_display_controls "Layers/M1"            visible true
gui::set_display_controls "Layers/M1"            color   #505050

# ------------------------------------------------------------------------------
# Clock trunks
# ------------------------------------------------------------------------------

source flow/clock_trunks.tcl
set trunks [clock_trunk_nets {clk pclk}]
if {![llength $trunks]} { error "no clock trunk net found" }
foreach net $trunks {
    gui::highlight_net $net 0
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Labels that do not fit inside their macro stand above it.
set label_size 11
set macros 0
set slot_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    gui::highlight_inst [$inst getName] 1

    set box [$inst getBBox]
    set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set top [ord::dbu_to_microns [$box yMax]]
    set name [$inst getName]
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> slot]} {
        dict set slot_boxes $slot $box
        add_label -position [list $x $y] -anchor center -color white -size $label_size "slot $slot"
        continue
    }
    switch -glob $name {
        u_walker.* { set text "remap" }
        u_mapq.*   { set text "map queue" }
        u_hostq.*  { set text "host queue" }
        default    { error "no label for macro $name" }
    }
    add_label -position [list $x [expr {$top + 1.0}]] -anchor "bottom center" -color white -size $label_size $text
}
if {!$macros} { error "no macro in the layout" }

# ------------------------------------------------------------------------------
# Spare-cell islands
# ------------------------------------------------------------------------------

set islands {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> island]} {
        gui::highlight_inst [$inst getName] 3
        dict set islands $island 1
    }
}

# ------------------------------------------------------------------------------
# Bands and legend
# ------------------------------------------------------------------------------

set row_bottom [ord::dbu_to_microns [[dict get $slot_boxes 0] yMin]]
set row_top    [ord::dbu_to_microns [[dict get $slot_boxes 0] yMax]]
add_label -position [list [expr {$die_x / 2}] [expr {($row_top + $die_y) / 2}]] -anchor center -color white -size $label_size "north band"
add_label -position [list [expr {$die_x / 2}] [expr {$row_bottom / 2}]]        -anchor center -color white -size $label_size "south band"

# Each pair of slots shares the channel between them.
for {set slot 0} {$slot + 1 < [dict size $slot_boxes]} {incr slot 2} {
    set west [dict get $slot_boxes $slot]
    set east [dict get $slot_boxes [expr {$slot + 1}]]
    set x [ord::dbu_to_microns [expr {([$west xMax] + [$east xMin]) / 2}]]
    add_label -position [list $x [expr {$row_bottom - 1.0}]] -anchor "top center" -color white -size $label_size "channel"
}

set legend_y -11.0
set legend_x 2.0
foreach {text colour} {
    "SRAM macro"                  #e0e040
    "clock trunk nets, M6 and M7" #40ff40
    "cell rows"                   #a0a0a0
    "black: halo, no rows"        #ffffff
} {
    add_label -position [list $legend_x $legend_y] -anchor "left center" -color $colour -size $label_size $text
    set legend_x [expr {$legend_x + 12.0 + 2.6 * [string length $text]}]
}

# The islands get a second legend line.
set bottom -16.0
if {[dict size $islands]} {
    add_label -position [list 2.0 -17.0] -anchor "left center" -color #ff40ff -size $label_size \
        "spare-cell islands, [dict size $islands]"
    set bottom -22.0
}

set margin 4.0
save_image -area [list -$margin $bottom [expr {$die_x + $margin}] [expr {$die_y + $margin}]] -width 800 $::env(IMAGE_PNG)
puts "wrote $::env(IMAGE_PNG): [llength $trunks] clock trunk nets, $macros macros, [dict size $islands] spare-cell islands"

} message]} {
    puts "ERROR $message"
    exit 1
}
exit
