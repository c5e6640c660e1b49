# ==============================================================================
# trunk_layers.tcl    Layer range of each clock trunk net, for laypnr
# ==============================================================================

# laypnr's detailed router leaves the clock layer range where two pins of a
# trunk net stand close together; a layer range on the net itself holds it.
set_net_routing -layers $clock_layers [get_nets $trunk_nets]
puts "layer range $clock_layers on [llength $trunk_nets] clock trunk nets"
