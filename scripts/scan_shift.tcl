# ==============================================================================
# scan_shift.tcl    Scan chains traced and shifted in simulation
# ==============================================================================
#
# Environment: CHECK_NETLIST (netlist of any stage after stitching),
# CHECK_WORK (scratch folder outside the repository), CHECK_EDIT (optional
# script that alters the linked design first, for the failing cases).
# Exits 1 on any miss.

source flow/config.tcl

set work [file normalize $::env(CHECK_WORK)]
file mkdir $work
read_verilog $::env(CHECK_NETLIST)
link_design xre

set block  [ord::get_db_block]
set misses 0
proc miss {text} { puts "MISS  $text"; incr ::misses }
proc pass {text} { puts "ok    $text" }

# ------------------------------------------------------------------------------
# Chains expected
# ------------------------------------------------------------------------------

set chain_clocks {clk clk clk clk clk clk clk clk pclk}
set pattern_bits 96
set shift_period 10.0

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

proc master_of {inst} { return [[$inst getMaster] getName] }
proc is_scan_flop {inst} { return [string match SDFH* [master_of $inst]] }
proc is_inverter {inst} { return [string match INV* [master_of $inst]] }
proc is_repeater {inst} { return [regexp {^(BUF|INV|HB)} [master_of $inst]] }

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}

proc driver_of {net} {
    set iterm [$net getFirstOutput]
    if {$iterm ne "NULL"} { return $iterm }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

# Port that clocks a pin, through repeaters and clock gates; empty if none.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        if {[string match ICG* [master_of $inst]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[is_repeater $inst]} {
            set iterm [repeater_input $inst]
        } else {
            return ""
        }
    }
    return ""
}

proc register_clock {inst} {
    global clock_memo
    foreach pin {CLK clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set key [[$iterm getNet] getId]
        if {![info exists clock_memo($key)]} { set clock_memo($key) [clock_source $iterm] }
        return $clock_memo($key)
    }
    return ""
}

# Clocks of the registers in the fan-in of a net, through any logic.
proc source_clocks {net} {
    global source_memo
    set key [$net getId]
    if {[info exists source_memo($key)]} { return $source_memo($key) }
    set source_memo($key) {}
    set driver [driver_of $net]
    set found {}
    if {$driver ne "" && ![string match *dbBTerm* $driver]} {
        set inst [$driver getInst]
        if {[is_register $inst]} {
            set found [list [register_clock $inst]]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set found [lsort -unique [concat $found [source_clocks [$iterm getNet]]]]
                }
            }
        }
    }
    set source_memo($key) $found
    return $found
}

# A first synchronizer stage reads registers of other clocks only. The
# wrapper's first register is named capture_q, which catches a stage whose
# input logic hides its source.
proc is_first_stage {inst} {
    if {[regexp {_sync\.capture_q} [$inst getName]]} { return 1 }
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
    set sources [source_clocks [$iterm getNet]]
    return [expr {[llength $sources] > 0 && [register_clock $inst] ni $sources}]
}

# ------------------------------------------------------------------------------
# Checks before simulation
# ------------------------------------------------------------------------------

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

# The simulation reads the design as linked here, without its taps and
# fill, so that it matches the walk even if the flow rewrites its netlist.
set netlist $work/xre.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist

set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { lappend scan_flops [$inst getName] }
}
set scan_count [llength $scan_flops]

# The stitching cuts each clock's scan flops into bands of equal count, so
# the lengths expected here owe nothing to the connections under test.
set count_by_clock [dict create clk 0 pclk 0]
foreach name $scan_flops {
    dict incr count_by_clock [register_clock [$block findInst $name]]
}
set chains_by_clock [dict create]
foreach clock $chain_clocks { dict incr chains_by_clock $clock }
set expected {}
set index_in_clock [dict create]
foreach clock $chain_clocks {
    dict incr index_in_clock $clock
    set position [expr {[dict get $index_in_clock $clock] - 1}]
    set total [dict get $count_by_clock $clock]
    set count [dict get $chains_by_clock $clock]
    lappend expected [expr {($position + 1) * $total / $count - $position * $total / $count}]
}
foreach clock [dict keys $count_by_clock] {
    if {$clock ni $chain_clocks} { miss "[dict get $count_by_clock $clock] scan flops on clock '$clock'" }
}

# Each chain is walked back from scan_out to scan_in.
set on_chain [dict create]
set table {}
set order_file [open $work/chains.txt w]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set net [expr {$out_port eq "NULL" ? "NULL" : [$out_port getNet]}]
    set flops {}
    set inverters 0
    set status broken
    set visited [dict create]
    while {$net ne "NULL" && ![dict exists $visited [$net getId]]} {
        dict set visited [$net getId] 1
        set driver [driver_of $net]
        if {$driver eq ""} break
        if {[string match *dbBTerm* $driver]} {
            if {[$driver getName] eq "scan_in\[$chain\]"} { set status complete }
            break
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst] && [$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
            set flops [linsert $flops 0 $inst]
            set net [[$inst findITerm SI] getNet]
        } elseif {[is_repeater $inst]} {
            if {[is_inverter $inst]} { incr inverters }
            set net [[repeater_input $inst] getNet]
        } else {
            break
        }
    }
    set length [llength $flops]
    puts $order_file "chain $chain"
    foreach inst $flops { puts $order_file [$inst getName] }
    set clocks {}
    foreach inst $flops {
        lappend clocks [register_clock $inst]
        dict incr on_chain [$inst getName]
    }
    set clocks [lsort -unique $clocks]
    set last [expr {$length ? [[lindex $flops end] getName] : "-"}]
    set ends_on_first [expr {$length && [is_first_stage [lindex $flops end]]}]
    set synchronizers 0
    foreach inst $flops { if {[is_first_stage $inst]} { incr synchronizers } }
    lappend table [list $chain $clock $length [lindex $expected $chain] $inverters $status $clocks $last $ends_on_first $synchronizers]

    set text "chain $chain: scan_in\[$chain\] to scan_out\[$chain\]"
    if {$status eq "complete"} { pass "$text connected" } else { miss "$text broken at [expr {$net eq "NULL" ? "an open net" : [$net getName]}]" }
    if {$length == [lindex $expected $chain]} { pass "chain $chain: $length flops" } else { miss "chain $chain: $length flops, bands of equal count give [lindex $expected $chain]" }
    if {$clocks eq $clock} { pass "chain $chain: every flop on $clock" } else { miss "chain $chain: flops on '$clocks', expected $clock" }
    if {$inverters % 2 == 0} { pass "chain $chain: $inverters inverters between stages" } else { miss "chain $chain: $inverters inverters between stages, so the shifted polarity is not that of its flops" }
    if {!$ends_on_first} { pass "chain $chain: ends on $last" } else { miss "chain $chain: ends on the first synchronizer stage $last" }
    if {$synchronizers} { puts "note  chain $chain holds $synchronizers first synchronizer stages" }
}

close $order_file

set chained 0
set repeated 0
foreach name $scan_flops {
    if {![dict exists $on_chain $name]} continue
    incr chained
    if {[dict get $on_chain $name] > 1} { incr repeated }
}
if {$chained == $scan_count && $repeated == 0} {
    pass "every scan flop on exactly one chain ($scan_count)"
} else {
    miss "$chained of $scan_count scan flops on a chain, $repeated on more than one"
}

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit ships RVT models only, so the LVT and SLVT views are renamed
# copies, whose primitives the first copy defines. Sequential outputs get 1 ns
# of delay, because zero-delay clock buffers would otherwise let data race
# through a chain in one edge.
set model_dir $work/models
file mkdir $model_dir
set stdcell $platform/verilog/stdcell
set model_files {}
foreach vt {R L SL} {
    foreach source [concat [glob $stdcell/asap7sc7p5t_*_RVT_TT_*.v] [list $stdcell/empty.v]] {
        set handle [open $source]
        set text [read $handle]
        close $handle
        if {$vt ne "R"} {
            set text [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$vt"]
        }
        set text [regsub -all -line {^(\s*)buf \((QN?), int_fwire_(IQN?)\)} $text {\1buf #1 (\2, int_fwire_\3)}]
        set target $model_dir/[file rootname [file tail $source]]_$vt.v
        set handle [open $target w]
        puts -nonewline $handle $text
        close $handle
        lappend model_files $target
    }
}
set macro_models [glob sim/macros/*.v]

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------

set lengths 0
set pclk_chains 0
for {set chain [expr {[llength $chain_clocks] - 1}]} {$chain >= 0} {incr chain -1} {
    set length [lindex $expected $chain]
    set lengths [expr {($lengths << 16) | $length}]
    set pclk_chains [expr {($pclk_chains << 1) | ([lindex $chain_clocks $chain] eq "pclk")}]
}

set compile [list iverilog -g2012 -o $work/scan.vvp -s xre_scan_tb \
    -Pxre_scan_tb.LENGTHS=$lengths -Pxre_scan_tb.PCLK_CHAINS=$pclk_chains \
    -Pxre_scan_tb.PATTERN_BITS=$pattern_bits -Pxre_scan_tb.PERIOD=$shift_period \
    tb/xre_scan_tb.sv $netlist {*}$macro_models {*}$model_files]
set started [clock seconds]
if {[catch {exec {*}$compile > $work/compile.log 2>@1}]} {
    catch {exec grep -m 20 -i error $work/compile.log} errors
    puts $errors
    miss "simulation did not compile (log $work/compile.log)"
} else {
    set compiled [clock seconds]
    if {[catch {exec timeout 1200 vvp -n $work/scan.vvp > $work/sim.log 2>@1} error]} {
        miss "simulation stopped: $error (log $work/sim.log)"
    }
    set handle [open $work/sim.log]
    set log [read $handle]
    close $handle
    puts "simulation: compile [expr {$compiled - $started}] s, run [expr {[clock seconds] - $compiled}] s"
    set reported 0
    foreach line [split $log \n] {
        if {[regexp {^chain (\d+) } $line]} {
            puts "      $line"
            incr reported
        }
    }
    if {$reported != [llength $chain_clocks]} { miss "simulation reported $reported of [llength $chain_clocks] chains" }
    if {[regexp -line {^SCAN SHIFT (PASS|FAIL)$} $log -> verdict] && $verdict eq "PASS"} {
        pass "every chain returned its pattern after exactly its length"
    } else {
        miss "shift simulation failed"
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

puts ""
puts [format "%-6s %-5s %7s %9s %11s %-9s %s" chain clock flops expected inverters status "last flop"]
foreach row $table {
    lassign $row chain clock length want inverters status clocks last
    puts [format "%-6d %-5s %7d %9d %11d %-9s %s" $chain $clock $length $want $inverters $status $last]
}
puts "scan flops: $scan_count"

if {$misses} {
    puts "SCAN CHECK FAILED: $misses misses"
    exit 1
}
puts "SCAN CHECK PASSED"
