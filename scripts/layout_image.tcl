# ==============================================================================
# layout_image.tcl    Picture of a placed or routed layout
# ==============================================================================
#
# Environment: IMAGE_DEF (the layout), IMAGE_PNG (the picture).

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 800 $::env(IMAGE_PNG)
exit
