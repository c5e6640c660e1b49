# ==============================================================================
# eco_picture.tcl    Close-up of an ECO's cells and nets
# ==============================================================================
#
# Environment: IMAGE_DEF (the routed layout), IMAGE_PNG (the picture),
# IMAGE_CELLS (optional list of the cells, one a line first in its line;
# the sweep-stop cells by name without it).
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

# ------------------------------------------------------------------------------
# Cells and nets of the change
# ------------------------------------------------------------------------------

set cells {}
if {[info exists ::env(IMAGE_CELLS)] && $::env(IMAGE_CELLS) ne ""} {
    set file [open $::env(IMAGE_CELLS)]
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        set inst [$block findInst [lindex [split $line \t] 0]]
        if {$inst eq "NULL"} { error "[lindex [split $line \t] 0] is not in the layout" }
        lappend cells $inst
    }
    close $file
    set legend "used spare cells and their nets, other cells in grey"
} else {
    foreach inst [$block getInsts] {
        if {[string match sweep_stop_* [$inst getName]]} { lappend cells $inst }
    }
    set legend "new cells and their nets, other cells in grey"
}
if {![llength $cells]} { error "no cell of the change in the layout" }

# Every net of a new cell, old ones included, is highlighted with the cells.
set nets {}
set x_low 1e9
set y_low 1e9
set x_high -1e9
set y_high -1e9
foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
    }
    set box [$inst getBBox]
    set x_low  [expr {min($x_low,  [ord::dbu_to_microns [$box xMin]])}]
    set y_low  [expr {min($y_low,  [ord::dbu_to_microns [$box yMin]])}]
    set x_high [expr {max($x_high, [ord::dbu_to_microns [$box xMax]])}]
    set y_high [expr {max($y_high, [ord::dbu_to_microns [$box yMax]])}]
}
foreach net [dict keys $nets] {
    gui::highlight_net $net 0
}

# ------------------------------------------------------------------------------
# Layers and labels
# ------------------------------------------------------------------------------

gui::set_display_controls "Layers/*"             visible false
gui::set_display_controls "Tracks/*"             visible false
gui::set_display_controls "Rows/*"               visible false
gui::set_display_controls "Blockages/*"          visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar"       visible true
gui::set_display_controls "Layers/M1"            visible true
gui::set_display_controls "Layers/M1"            color   #505050

set margin 6.0
set label_size 11
set legend_y [expr {$y_low - $margin + 1.5}]
set legend_x [expr {$x_low - $margin + 1.0}]
add_label -position [list $legend_x $legend_y] -anchor "left center" -color #40ff40 -size $label_size $legend

# The area is widened to half its height, so the picture stays legible.
set width  [expr {$x_high - $x_low + 2 * $margin}]
set height [expr {$y_high - $y_low + 2 * $margin}]
if {$width < $height / 2} {
    set x_low  [expr {$x_low - ($height / 2 - $width) / 2}]
    set x_high [expr {$x_high + ($height / 2 - $width) / 2}]
}

save_image -area [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
                       [expr {$x_high + $margin}] [expr {$y_high + $margin}]] -width 600 $::env(IMAGE_PNG)
puts "wrote $::env(IMAGE_PNG): [llength $cells] cells, [dict size $nets] nets"

} message]} {
    puts "ERROR $message"
    exit 1
}
exit
