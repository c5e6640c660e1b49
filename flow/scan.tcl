# ==============================================================================
# scan.tcl    Clock domains and synchronizers found from the netlist
# ==============================================================================

proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    return $inputs
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The port that clocks a pin, through clock gates and buffers; empty if none.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_iterm $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set inputs [signal_inputs $inst]
            if {[llength $inputs] != 1} { return "" }
            set iterm [lindex $inputs 0]
        }
    }
    return ""
}

proc domain_of {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return [clock_port $iterm] }
    }
    return ""
}

# Clock domains of the registers and macros in the fan-in of a net, through
# logic; ports and constants count as none.
proc source_domains {net} {
    global domains_memo
    set key [$net getId]
    if {[info exists domains_memo($key)]} { return $domains_memo($key) }
    set domains_memo($key) {}
    set driver [driver_iterm $net]
    set found {}
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[is_sequential $inst]} {
            set found [list [domain_of $inst]]
        } else {
            foreach input [signal_inputs $inst] {
                set found [lsort -unique [concat $found [source_domains [$input getNet]]]]
            }
        }
    }
    set domains_memo($key) $found
    return $found
}

# Flops of both synchronizer stages: the first stage reads only registers of
# the other clock, the second only a first stage.
proc synchronizer_flops {flops} {
    set first {}
    foreach inst $flops {
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} continue
        set own [domain_of $inst]
        set sources [source_domains $net]
        if {[llength $sources] && $own ni $sources} { lappend first $inst }
    }
    set first_ids {}
    foreach inst $first { lappend first_ids [$inst getId] }
    set second {}
    foreach inst $flops {
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL" || [$inst getId] in $first_ids} continue
        set readers [fanin_registers $net]
        if {[llength $readers] && [all_in $readers $first_ids]} { lappend second $inst }
    }
    return [list $first $second]
}

proc all_in {items set} {
    foreach item $items { if {$item ni $set} { return 0 } }
    return 1
}

# The register behind a net through buffers and inverters, by instance id;
# -1 where other logic stands between.
proc fanin_registers {net {depth 0}} {
    set driver [driver_iterm $net]
    if {$driver eq "" || $depth > 8} { return {-1} }
    set inst [$driver getInst]
    if {[is_sequential $inst]} { return [list [$inst getId]] }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} { return {-1} }
    return [fanin_registers [[lindex $inputs 0] getNet] [expr {$depth + 1}]]
}
