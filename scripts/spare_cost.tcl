# ==============================================================================
# spare_cost.tcl    Setup cost and hold delay of an inserted spare
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# Spare logic of an island, and the smallest master for comparison
set spares {INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
            AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
            AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L HB2xp67_ASAP7_75t_R}
set smallest    NAND2xp33_ASAP7_75t_R
set distances   {10 20 30}
if {[info exists ::env(SPARE_COST_DISTANCES)] && $::env(SPARE_COST_DISTANCES) ne ""} {
    set distances $::env(SPARE_COST_DISTANCES)
}

set old_driver  NAND2x1_ASAP7_75t_L
set load_flop   SDFHx1_ASAP7_75t_R
set input_slew  30.0
set base_load   2.0
set period      909.0

# Cells that can pad a new short path, in the order the signal passes them
set hold_chains {
    {HB2xp67_ASAP7_75t_R}
    {BUFx2_ASAP7_75t_L}
    {INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L}
    {HB2xp67_ASAP7_75t_R BUFx2_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L}
}
set fast_input_slew 10.0

# ------------------------------------------------------------------------------
# Kit views, slow and fast corners
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Some kit cells carry a timing group on an output pin, which the timer skips.
# The RVT XOR, XNOR and HA cells differ in their arcs between the corners,
# and none of them is timed here.
suppress_msg 1212 1111
define_corners ss ff
foreach vt {L R} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach corner {ss ff} {
            set view [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_[string toupper $corner]_nldm_*.lib*]] 0]
            read_liberty -corner $corner $view
        }
    }
}

# ------------------------------------------------------------------------------
# Wire of the metal-only route
# ------------------------------------------------------------------------------

# A new branch routes on M2 to M4. For setup each wire takes the highest
# resistance and the highest capacitance per um of those layers in the kit's
# parasitics, for hold the lowest.
set rc_values {}
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -layer M([234]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        lappend rc_values [list $r $c]
    }
}
close $rc_file
if {[llength $rc_values] != 3} { error "no M2 to M4 values in $platform/setRC.tcl" }
set resistance       [lindex [lsort -real -index 0 $rc_values] end 0]
set capacitance      [lindex [lsort -real -index 1 $rc_values] end 1]
set fast_resistance  [lindex [lsort -real -index 0 $rc_values] 0 0]
set fast_capacitance [lindex [lsort -real -index 1 $rc_values] 0 1]

# Elmore delay in ps of a wire of length um from its driver to one pin
proc elmore {length pin_cap {r_um ""} {c_um ""}} {
    if {$r_um eq ""} { set r_um $::resistance }
    if {$c_um eq ""} { set c_um $::capacitance }
    set r [expr {$r_um * $length}]
    set c [expr {$c_um * $length}]
    return [expr {$r * ($c / 2.0 + $pin_cap)}]
}

proc lib_pins {master direction} {
    set cells [get_lib_cells -quiet */$master]
    if {![llength $cells]} { error "no SS view of $master" }
    set pins {}
    foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
        if {[get_property $pin direction] eq $direction} { lappend pins [get_name $pin] }
    }
    return $pins
}

proc pin_cap {master pin} {
    return [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
}

proc single_input {master} {
    set inputs [lib_pins $master input]
    if {[llength $inputs] != 1} { error "$master has [llength $inputs] inputs, not one" }
    return [lindex $inputs 0]
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Before: the old driver drives its base load and the register. After: it
# also drives a branch to the spare's input, and the spare drives the wire to
# the register. One copy for every spare master, timed input and distance.
set cases {}
set body {}
lappend body "$old_driver ref_driver (.A(a), .B(b), .Y(ref_net));"
lappend body "$load_flop ref_load (.D(ref_net), .CLK(clk), .SE(se), .SI(si));"
set index 0
foreach master [concat $spares [list $smallest]] {
    set output [lindex [lib_pins $master output] 0]
    foreach input [lib_pins $master input] {
        foreach distance $distances {
            set name case$index
            set pins [list ".$input\(${name}_old)" ".$output\(${name}_new)"]
            foreach other [lib_pins $master input] {
                if {$other ne $input} { lappend pins ".$other\(b)" }
            }
            lappend body "$old_driver ${name}_driver (.A(a), .B(b), .Y(${name}_old));"
            lappend body "$master ${name}_spare ([join $pins {, }]);"
            lappend body "$load_flop ${name}_load (.D(${name}_new), .CLK(clk), .SE(se), .SI(si));"
            lappend cases [list $name $master $input $distance]
            incr index
        }
    }
}

# Hold: the old driver gains a branch to the first cell of a chain, and the
# chain's last cell drives the wire to the register. The cells of a chain
# abut in one island, so only their pin loads lie between them.
set hold_cases {}
set index 0
foreach chain $hold_chains {
    foreach distance $distances {
        set name hold$index
        lappend body "$old_driver ${name}_driver (.A(a), .B(b), .Y(${name}_net0));"
        set stage 0
        foreach master $chain {
            set output [lindex [lib_pins $master output] 0]
            set next [expr {$stage + 1}]
            lappend body "$master ${name}_cell$stage (.[single_input $master](${name}_net$stage), .$output\(${name}_net$next));"
            set stage $next
        }
        lappend body "$load_flop ${name}_load (.D(${name}_net$stage), .CLK(clk), .SE(se), .SI(si));"
        lappend hold_cases [list $name $chain $distance]
        incr index
    }
}

set netlist [file tempfile netlist_file spare_cost.v]
puts $netlist "module spare_cost (a, b, clk, se, si);"
puts $netlist "input a, b, clk, se, si;"
foreach line $body { puts $netlist $line }
puts $netlist "endmodule"
close $netlist
read_verilog $netlist_file
file delete $netlist_file
link_design spare_cost

# ------------------------------------------------------------------------------
# Constraints and loads
# ------------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_input_delay 0 -clock clk [get_ports a]
set_input_transition -max $input_slew [get_ports {a b}]
set_input_transition -min $fast_input_slew [get_ports {a b}]

set_load $base_load [get_nets ref_net]
foreach entry $cases {
    lassign $entry name master input distance
    set_load [expr {$base_load + $capacitance * $distance}] [get_nets ${name}_old]
    set_load [expr {$capacitance * $distance}] [get_nets ${name}_new]
}
foreach entry $hold_cases {
    lassign $entry name chain distance
    set_load [expr {$base_load + $fast_capacitance * $distance}] [get_nets ${name}_net0]
    set_load [expr {$fast_capacitance * $distance}] [get_nets ${name}_net[llength $chain]]
}

# The timer builds its graph on the first report, and a pin property read
# before that crashes it.
report_checks -path_delay max -format end > /dev/null
report_checks -path_delay min -format end > /dev/null

# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------

proc arrival {pin edge} { return [get_property [get_pins $pin] arrival_max_$edge] }

# Slack lost on the worst path into the register, with the wires' Elmore
# delay added. The spare, the old driver's added delay and the wires are read
# along that path, and the rest is the register's setup time at the new edge.
set reference [get_property [find_timing_paths -to [get_pins ref_load/D] -path_delay max -corner ss] slack]
set results {}
foreach entry $cases {
    lassign $entry name master input distance

    # Path objects do not outlive the next query, so they are read first.
    set path   [find_timing_paths -to [get_pins ${name}_load/D] -path_delay max -corner ss]
    if {![llength $path]} { error "no timed path into ${name}_load/D" }
    set slack  [get_property $path slack]
    set points {}
    foreach point [get_property $path points] {
        lappend points [list [get_full_name [get_property $point pin]] [$point edge] [get_property $point arrival]]
    }
    foreach point $points {
        lassign $point pin edge time
        if {$pin eq "${name}_driver/Y"} {
            set driver [expr {$time - [arrival ref_driver/Y [expr {$edge eq "^" ? "rise" : "fall"}]]}]
        } elseif {$pin eq "${name}_spare/$input"} {
            set spare_in $time
        } elseif {[string match ${name}_spare/* $pin]} {
            set spare [expr {$time - $spare_in}]
        }
    }
    set wire  [expr {[elmore $distance [pin_cap $master $input]] + [elmore $distance [pin_cap $load_flop D]]}]
    set total [expr {$reference - $slack + $wire}]
    set setup [expr {$total - $spare - $wire - $driver}]

    # The input that costs most stands for the master.
    set key [list $master $distance]
    if {![dict exists $results $key] || $total > [lindex [dict get $results $key] end]} {
        dict set results $key [list $input $spare $wire $driver $setup $total]
    }
}

# Hold gained at FF by a chain between the old driver and the register: the
# rise of the register's hold slack against the old driver wired straight to
# D, with the wires' Elmore delay at the lowest resistance and capacitance.
# The chain's own delay is read along the path, and the rest is the old
# driver's added load and the register's hold time at the new edge. Both
# edges count, and the smaller gain stands.
proc hold_path {pin edge} {
    set path [find_timing_paths -${edge}_to [get_pins $pin] -path_delay min -corner ff]
    if {![llength $path]} { error "no timed hold path into $pin" }
    set points {}
    foreach point [get_property $path points] {
        lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    return [list [get_property $path slack] $points]
}

set hold_reference {}
foreach edge {rise fall} { dict set hold_reference $edge [lindex [hold_path ref_load/D $edge] 0] }

set hold_results {}
foreach entry $hold_cases {
    lassign $entry name chain distance
    set first [lindex $chain 0]
    set wire [expr {[elmore $distance [pin_cap $first [single_input $first]] $fast_resistance $fast_capacitance] +
                    [elmore $distance [pin_cap $load_flop D] $fast_resistance $fast_capacitance]}]
    set best {}
    foreach edge {rise fall} {
        lassign [hold_path ${name}_load/D $edge] slack points
        foreach point $points {
            lassign $point pin time
            if {$pin eq "${name}_cell0/[single_input $first]"} { set chain_in $time }
            if {[string match ${name}_load/* $pin]} break
            set chain_out $time
        }
        set delay [expr {$chain_out - $chain_in}]
        set gain  [expr {$slack - [dict get $hold_reference $edge] + $wire}]
        if {$best eq "" || $gain < [lindex $best end]} {
            set best [list $edge $delay $wire [expr {$gain - $delay - $wire}] $gain]
        }
    }
    dict set hold_results [list $chain $distance] $best
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts ""
puts "Setup cost of one spare cell inserted before a register, SS, no derate"
puts [format "Wire on M2 to M4 at %.4f kohm/um and %.4f fF/um (setRC.tcl, highest of the three)." $resistance $capacitance]
puts [format "Old driver %s at %.0f ps input slew with %.1f fF of base load, which gains" $old_driver $input_slew $base_load]
puts [format "a branch of the given length to the spare. The spare drives the same length to D of %s (%.3f fF)." \
          $load_flop [pin_cap $load_flop D]]
puts "Total is the slack lost on the worst path into the register, through the input that loses most."
puts "Spare and driver are read along that path, wire is the Elmore delay of both wires, and setup is"
puts "the rest: the register's setup time at the spare's edge against that on the old path. In ps."
puts ""
puts [format "%-22s %5s %5s %8s %8s %8s %8s %8s" Master Input um Spare Wire Driver Setup Total]
puts [format "%-22s %5s %5s %8s %8s %8s %8s %8s" ---------------------- ----- ----- -------- -------- -------- -------- --------]
foreach master [concat $spares [list $smallest]] {
    foreach distance $distances {
        lassign [dict get $results [list $master $distance]] input spare wire driver setup total
        puts [format "%-22s %5s %5s %8.1f %8.1f %8.1f %8.1f %8.1f" $master $input $distance $spare $wire $driver $setup $total]
    }
}
puts ""
set columns [llength $distances]
puts [format "%-22s[string repeat { %8s} $columns]" Master {*}[lmap distance $distances { string cat $distance " um" }]]
puts [format "%-22s[string repeat { %8s} $columns]" ---------------------- {*}[lrepeat $columns --------]]
foreach master [concat $spares [list $smallest]] {
    set totals {}
    foreach distance $distances { lappend totals [lindex [dict get $results [list $master $distance]] end] }
    puts [format "%-22s[string repeat { %8.1f} $columns]" $master {*}$totals]
}

puts ""
puts "Hold gained by cells inserted before a register, FF, no derate"
puts [format "Wire on M2 to M4 at %.4f kohm/um and %.4f fF/um (setRC.tcl, lowest of the three)." \
          $fast_resistance $fast_capacitance]
puts [format "Old driver %s at %.0f ps input slew, as above with a branch to the first cell." $old_driver $fast_input_slew]
puts "The last cell drives the given length to D. Gain is the rise of the register's hold slack against"
puts "the old driver wired straight to D, on the edge that gains least. Delay is the chain's own, wire"
puts "the Elmore delay of both wires, and other the rest: the old driver's added load and the register's"
puts "hold time at the new edge. In ps."
puts ""
puts [format "%-38s %5s %5s %8s %8s %8s %8s" Cells Edge um Delay Wire Other Gain]
puts [format "%-38s %5s %5s %8s %8s %8s %8s" [string repeat - 38] ----- ----- -------- -------- -------- --------]
proc chain_label {chain} { return [join [lmap master $chain {regsub {_ASAP7_75t_} $master { }}] ", "] }
foreach chain $hold_chains {
    foreach distance $distances {
        lassign [dict get $hold_results [list $chain $distance]] edge delay wire other gain
        puts [format "%-38s %5s %5s %8.1f %8.1f %8.1f %8.1f" [chain_label $chain] $edge $distance $delay $wire $other $gain]
    }
}
puts ""
puts [format "%-38s[string repeat { %8s} $columns]" Cells {*}[lmap distance $distances { string cat $distance " um" }]]
puts [format "%-38s[string repeat { %8s} $columns]" [string repeat - 38] {*}[lrepeat $columns --------]]
foreach chain $hold_chains {
    set gains {}
    foreach distance $distances { lappend gains [lindex [dict get $hold_results [list $chain $distance]] end] }
    puts [format "%-38s[string repeat { %8.1f} $columns]" [chain_label $chain] {*}$gains]
}
