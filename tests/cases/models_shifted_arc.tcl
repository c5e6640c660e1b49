# ==============================================================================
# models_shifted_arc.tcl    Late eg_valid rise 30 ps early in the slow model
# ==============================================================================

set channel [open $slow_lib]
set lines [split [read $channel] \n]
close $channel

# The late group is the timing group without an sdf_cond.
set in_pin   0
set late     0
set in_table 0
set shifted  0
set edited   {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set in_pin [expr {$name eq "eg_valid"}] }
    if {$in_pin && [regexp {^\s*timing\(\)} $line]} { set late 1 }
    if {$in_pin && [regexp {^\s*sdf_cond} $line]} { set late 0 }
    if {$in_pin && $late && [regexp {^\s*cell_rise\(} $line]} { set in_table 1 }
    if {$in_table && [regexp {^(.*?")([-0-9.,]+)(".*)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value - 30}] }] ,]
        set line $head$numbers$tail
        incr shifted
    }
    if {$in_table && [string match *)* $line] && ![string match *cell_rise* $line]} { set in_table 0 }
    lappend edited $line
}
if {!$shifted} { error "no late cell_rise table of eg_valid in $slow_lib" }

set channel [open $slow_lib w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "case: late eg_valid cell_rise of the slow model 30 ps lower, $shifted rows"
