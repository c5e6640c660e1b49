# ==============================================================================
# check_models_time.tcl    Port timing of the block model or flat block
# ==============================================================================

set side    $::env(MODEL_SIDE)
set corner  $::env(MODEL_CORNER)
set table   $::env(MODEL_TABLE)
file delete $table

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$side eq "model"} {
    read_liberty $::env(MODEL_LIB)
    set cells [get_lib_cells -quiet */xre]
    if {[llength $cells] != 1} { error "[llength $cells] cells named xre in $::env(MODEL_LIB)" }
    set cell [lindex $cells 0]

    # one instance of the model, its ports named as the block's
    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        set name [$port name]
        set direction [get_property [get_lib_pins [get_name $cell]/$name] direction]
        set range ""
        if {[$port is_bus]} {
            set indices {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [[$members next] name] -> index
                lappend indices $index
            }
            $members finish
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend names $name
        lappend declarations "    $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    $ports finish
    set wrapper [file rootname $table].v
    set file [open $wrapper w]
    puts $file "// Written by scripts/check_models_time.tcl from [file tail $::env(MODEL_LIB)]"
    puts $file "module xre_model ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "    xre block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design xre_model
} else {
    set corners [list $corner]
    source flow/config.tcl
    read_def $::env(MODEL_DEF)
    read_spef $::env(MODEL_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Read as for the views, without the inputs' driving cell. The derates stay
# on both sides, because the model's delay tables are written without them.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

sta::find_requireds
set infinite 1e20

# In ps from the clock edge at the clock port: for an input the latest
# (setup) and earliest (hold) arrival that it may have, for an output its
# latest and earliest arrival. Only the port's own required times and
# arrivals are read, so the port budgets and their reference pins drop out.
proc figure {vertex rf limit direction} {
    set found ""
    set clocks {}
    set paths [$vertex path_iterator $rf $limit]
    while {[$paths has_next]} {
        set path [$paths next]
        if {abs([$path required]) > $::infinite} continue
        set time [sta::time_sta_ui [expr {$direction eq "input" ? [$path required] : [$path arrival]}]]
        if {[regexp {(\S+) [\^v] clk_src } [$path tag] -> clock]} { lappend clocks $clock }
        set later [expr {($direction eq "input") == ($limit eq "min")}]
        if {$found eq "" || ($later ? $time > $found : $time < $found)} { set found $time }
    }
    $paths finish
    return [list $found $clocks]
}

set file [open $table.part w]
puts $file "# Written by scripts/check_models_time.tcl, $side $corner: port direction quantity rise fall clocks"
foreach name [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set pin [sta::get_port_pin_error port $port]
    if {[sta::is_clock_src $pin]} {
        puts $file "$name $direction clock - - -"
        continue
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
        puts $file "$name $direction constant - - $value"
        continue
    }
    set vertex [lindex [$pin vertices] 0]

    # An input that drives nothing still gets a required time of 0.
    set edges [$vertex out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    if {$direction eq "input" && !$loaded} {
        puts $file "$name $direction setup - - -"
        puts $file "$name $direction hold - - -"
        continue
    }
    set quantities [expr {$direction eq "input" ? {setup max hold min} : {latest max earliest min}}]
    foreach {quantity limit} $quantities {
        set times {}
        set clocks {}
        foreach rf {rise fall} {
            lassign [figure $vertex $rf $limit $direction] time clock
            lappend times [expr {$time eq "" ? "-" : [format %.3f $time]}]
            lappend clocks {*}$clock
        }
        set clocks [join [lsort -unique $clocks] ,]
        puts $file "$name $direction $quantity [join $times { }] [expr {$clocks eq {} ? {-} : $clocks}]"
    }
}
puts $file "# end"
close $file
file rename -force $table.part $table
puts "wrote $table"
