# ==============================================================================
# padding.tcl    Placement padding for clock gates and wide cells
# ==============================================================================

# One site each side of every clock gate and every cell with six or more
# signal pins, found from the masters of the loaded libraries.
proc apply_placement_padding {} {
    set padded {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} continue
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
            }
            if {$signal_pins >= 6 || [string match ICG* [$master getName]]} {
                lappend padded [$master getName]
            }
        }
    }
    set_placement_padding -masters $padded -left 1 -right 1
    puts "placement padding on [llength $padded] masters"
    return $padded
}
