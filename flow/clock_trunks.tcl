# ==============================================================================
# clock_trunks.tcl    Clock nets above the leaf buffers
# ==============================================================================

# The clock network runs from the clock pins through buffers, inverters and
# clock gates. Registers, SRAMs and clock gates are the sinks of a tree
# level, and a net that reaches none of them is a trunk net.
proc clock_trunk_nets {clock_ports} {
    set block [ord::get_db_block]
    set queue {}
    foreach name $clock_ports { lappend queue [[$block findBTerm $name] getNet] }
    set seen {}
    set trunks {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
                incr sinks
            }
            if {![regexp {^(BUF|INV|ICG|HB)} [$master getName]]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
        if {!$sinks} { lappend trunks [$net getName] }
    }
    return $trunks
}
