# ==============================================================================
# hold_buffers.tcl    Hold buffers of a netlist and what they delay
# ==============================================================================

# Prefixes under which the other steps add buffers: port buffers, design and
# setup repair, the clock tree builder and the spare-cell islands. Synthesis
# names its cells _<n>_ or after the RTL.
set other_buffers {input* output* rebuffer* split* wire* max_cap* max_length* load_slew* fanout* clkbuf* clkload*
                   delaybuf* cts* spare_*}

proc on_clock_network {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} { return 1 }
    }
    return 0
}

proc is_buffer_cell {inst} {
    set cell [$inst liberty_cell]
    expr {$cell ne "NULL" && [$cell is_buffer]}
}

# The hold repair names its buffers hold<n>, also in a later ECO. A buffer
# off the clock network that no other step's name accounts for is counted as
# well, so that a hold buffer added under another name still counts. Each
# entry is the instance and how it was found: named or unnamed.
proc hold_buffers {} {
    set found {}
    foreach inst [get_cells *] {
        if {![is_buffer_cell $inst]} continue
        set name [get_full_name $inst]
        if {[string match hold* $name]} {
            lappend found [list $inst named]
            continue
        }
        set known [regexp {^_\d+_$} $name]
        foreach pattern $::other_buffers {
            if {[string match $pattern $name]} { set known 1; break }
        }
        if {$known || [string first . $name] >= 0 || [on_clock_network $inst]} continue
        lappend found [list $inst unnamed]
    }
    return $found
}

# Each hold buffer is followed forward through further buffers and logic to
# the registers, SRAM pins and ports that it delays, and back through buffers
# and inverters to what drives its chain.
proc chain_ends {inst} {
    if {![info exists ::registers]} {
        set ::registers [dict create]
        foreach cell [all_registers -cells] { dict set ::registers [get_full_name $cell] 1 }
    }
    set ends {}
    set seen [dict create]
    set front [get_pins -of_objects $inst -filter "direction == output"]
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
        set next {}
        foreach driver $front {
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq ""} continue
            foreach port [get_ports -quiet -of_objects $net] {
                if {[get_property $port direction] eq "output"} { lappend ends "[get_full_name $port];port" }
            }
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell [$load instance]
                set name [get_full_name $cell]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set master [get_property $cell ref_name]
                if {[get_property $cell is_memory]} {
                    lappend ends "[get_full_name $load];macro"
                } elseif {[dict exists $::registers $name] || [string match ICG* $master]} {
                    lappend ends "[get_full_name $load];[get_property $load lib_pin_name]"
                } else {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set front $next
    }
    return $ends
}

proc chain_source {inst} {
    for {set level 0} {$level < 8} {incr level} {
        set input [get_pins -of_objects $inst -filter "direction == input"]
        set net [get_nets -quiet -of_objects [lindex $input 0]]
        if {$net eq ""} { return - }
        set port [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {$port ne ""} { return "[get_full_name $port];port" }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} { return - }
        set inst [$driver instance]
        set cell [$inst liberty_cell]
        if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
            return "[get_full_name $driver];cell"
        }
    }
    return -
}

# The class of what a hold buffer delays: an SRAM pin first, then an SI pin;
# one fed from an input port counts as a port input.
proc buffer_class {source ends} {
    set kinds [lmap end $ends { lindex [split $end ";"] end }]
    if {"macro" in $kinds} { return "SRAM input pins" }
    if {"SI" in $kinds} { return "scan paths (SI)" }
    if {[string match {*;port} $source]} { return "port inputs" }
    if {"port" in $kinds} { return "port outputs" }
    return other
}
