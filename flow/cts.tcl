# ==============================================================================
# cts.tcl    Clock trees, then setup and hold repair
# ==============================================================================

set corners {slow fast}
source flow/config.tcl
source flow/padding.tcl

read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
free_scan_enable
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wire at 51 ohm/um; the tree's wires lie on M5
# and above, where it is 12 to 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set macros_placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros_placed $inst }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Every SRAM clock pin is a sink of the register tree of its clock, next to
# the flops of its bank, so no separate macro tree is built.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
apply_placement_padding
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_L {*}$::env(FLOW_CTS_ARGS)

# Scan chains follow the leaves and gate domains of the built tree
source flow/scan_restitch.tcl

# Scan flops in RVT
# An LVT flop's clock-to-output leaves a scan connection within its leaf
# about 20 ps of hold at FF, so half of them took a hold buffer. The RVT
# flop is 6 to 7 ps later there and has the same footprint. Placement's
# repair already picks RVT for most of them; the rest go RVT here, and
# setup repair below returns the flops of late paths to LVT.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDFHx\d)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
        $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
        incr swapped
    }
}
puts "scan flops in RVT: $swapped"

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock buffers
# ------------------------------------------------------------------------------

# Each SRAM asks 50 ps of hold on every input, while its write data comes
# from flops on the same leaves through fast cones. An SRAM clock pin gets
# a buffer of its own, beside the pin, fed from the net up to
# sram_clock_lift buffer levels above it (never above a clock gate), so that
# it is clocked earlier than its flops. The pin's 25 fF stays off that net,
# whose other branches it would slow. While its SRAM would be clocked more
# than sram_clock_lead ahead of the latest register, which holds the derated
# skew limit, a buffer above the first level takes the next, slower cell of
# sram_clock_cells, and after the last it moves down a level and takes the
# first again.
set lift_cells {}
foreach cell $sram_clock_cells { lappend lift_cells [[ord::get_db] findMaster $cell] }
set lift_buffer [lindex $lift_cells 0]
set lifted [dict create]
foreach inst $macros_placed {
    set iterm [$inst findITerm clk]
    set nets  [list [$iterm getNet]]
    while {[llength $nets] <= $sram_clock_lift} {
        set driver [[lindex $nets end] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { break }
        lappend nets [[[$driver getInst] findITerm A] getNet]
    }
    set level [expr {[llength $nets] - 1}]
    if {$level == 0} { continue }

    set index  [expr {[dict size $lifted] + 1}]
    set buffer [odb::dbInst_create $block $lift_buffer sram_clock_lift_$index]
    set output [odb::dbNet_create $block sram_clock_lift_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [lindex $nets $level]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm Y] connect $output
    set pin_box [$iterm getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    dict set lifted $inst [list $buffer $nets $level 0]
}

set rounds [expr {$sram_clock_lift * [llength $lift_cells]}]
for {set round 0} {$round < $rounds && [dict size $lifted]} {incr round} {
    estimate_parasitics -placement
    set latest 0.0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_property [get_property $pin instance] is_memory]} { continue }
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set stepped 0
    dict for {inst entry} $lifted {
        lassign $entry buffer nets level cell
        set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "lib_pin_name == clk"]
        if {$level > 1 && [get_property $pin arrival_max_rise] < $latest - $sram_clock_lead} {
            if {$cell < [llength $lift_cells] - 1} {
                incr cell
                $buffer swapMaster [lindex $lift_cells $cell]
            } else {
                if {$cell} {
                    set cell 0
                    $buffer swapMaster [lindex $lift_cells $cell]
                }
                incr level -1
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect [lindex $nets $level]
            }
            dict set lifted $inst [list $buffer $nets $level $cell]
            incr stepped
        }
    }
    if {!$stepped} { break }
}
dict for {inst entry} $lifted {
    puts [format "SRAM clock buffer %s: %d levels up, %s" [$inst getName] [lindex $entry 2] \
        [[[lindex $entry 0] getMaster] getName]]
}
if {[dict size $lifted]} { estimate_parasitics -placement }

set reports [file dirname $::env(FLOW_OUT)]/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt

# ------------------------------------------------------------------------------
# Insertion delay and skew, SRAMs included
# ------------------------------------------------------------------------------

set register_arrivals {}
set macro_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set clock [get_name [get_property $pin clocks]]
    if {[get_property [get_property $pin instance] is_memory]} {
        dict lappend macro_pins $clock $pin
    } else {
        dict lappend register_arrivals $clock [get_property $pin arrival_max_rise]
    }
}
set insertion_limit 350.0
set skew_limit      80.0
set misses 0
set arrival_report [open $reports/cts_macros.rpt w]
dict for {clock arrivals} $register_arrivals {
    set macro_arrivals {}
    if {[dict exists $macro_pins $clock]} {
        foreach pin [dict get $macro_pins $clock] { lappend macro_arrivals [get_property $pin arrival_max_rise] }
    }
    set every   [concat $arrivals $macro_arrivals]
    set earliest [tcl::mathfunc::min {*}$every]
    set latest   [tcl::mathfunc::max {*}$every]
    # Skew as sign-off reads it: the latest late arrival against the
    # earliest early one, with the constraints' 5% derates.
    set skew [expr {1.05 * $latest - 0.95 * $earliest}]
    puts $arrival_report [format "%s registers %.1f to %.1f ps, with SRAMs %.1f to %.1f ps, derated skew %.1f ps" $clock \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $earliest $latest $skew]
    if {$latest > $insertion_limit || $skew > $skew_limit} { incr misses }
    if {![dict exists $macro_pins $clock]} continue
    foreach pin [dict get $macro_pins $clock] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set driver_cell [get_property [get_property $driver instance] ref_name]
        puts $arrival_report [format "  %-45s %7.1f ps  %s" [get_full_name $pin] [get_property $pin arrival_max_rise] $driver_cell]
    }
}
close $arrival_report
set found [llength [concat {*}[dict values $macro_pins]]]
if {$found != [llength $macros_placed]} {
    error "SRAM clock pins found on the trees: $found of [llength $macros_placed]"
}
if {$misses} { error "insertion delay or skew over its limit in $misses clocks" }

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Extraction reads slower edges than the estimates, so slew keeps a margin.
repair_design -slew_margin 15 -cap_margin 10

# Setup at the slow corner and hold at both; the global route and the ECO
# take the rest of the spread. The SRAMs need 50 ps of hold on every input.
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin {*}$::env(FLOW_HOLD_ARGS)

apply_placement_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        > $reports/cts_hold_$corner.rpt
    puts "corner $corner"
    report_checks -corner $corner -path_delay min_max -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_clock_skew
report_tns
report_design_area

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
