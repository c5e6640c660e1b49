# ==============================================================================
# check_hold_buffers.tcl    Hold buffers of the final netlist against the limit
# ==============================================================================
#
# Environment: CHECK_DEF (final layout), CHECK_FUNC_SDC (optional, a grade's
# func constraints), CHECK_SRAM_LIMIT (optional limit on the SRAM input
# class), CHECK_EDIT (optional script that alters the layout first, for the
# failing case). Exits 1 over a limit.

source flow/config.tcl
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_FUNC_SDC)] && $::env(CHECK_FUNC_SDC) ne ""} {
    read_sdc $::env(CHECK_FUNC_SDC)
} else {
    read_sdc constraints/func.sdc
}
source scripts/hold_buffers.tcl

set misses 0
proc miss {text} { puts "MISS  $text"; incr ::misses }
proc pass {text} { puts "ok    $text" }

# Hold buffers cost area and setup at SS, and most of them mend clock skew
# that the scan order or the tree could avoid.
set hold_buffer_limit 3500

# SRAM input limit, none when empty
set sram_limit ""
if {[info exists ::env(CHECK_SRAM_LIMIT)]} { set sram_limit [string trim $::env(CHECK_SRAM_LIMIT)] }

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

# ------------------------------------------------------------------------------
# Count by class
# ------------------------------------------------------------------------------

set classes {"SRAM input pins" "scan paths (SI)" "port inputs" "port outputs" other}
set counts [dict create]
set found  [dict create named 0 unnamed 0]
foreach class $classes { dict set counts $class 0 }
set buffers [hold_buffers]
foreach entry $buffers {
    lassign $entry inst origin
    dict incr counts [buffer_class [chain_source $inst] [chain_ends $inst]]
    dict incr found $origin
}

puts [format "%-16s %8s" class buffers]
foreach class $classes {
    puts [format "%-16s %8d" $class [dict get $counts $class]]
}
puts [format "%-16s %8d" total [llength $buffers]]
puts "[dict get $found named] named hold<n>, [dict get $found unnamed] under no other step's name"
foreach entry $buffers {
    lassign $entry inst origin
    if {$origin eq "unnamed"} { puts "  unnamed: [get_full_name $inst] [get_property $inst ref_name]" }
}

set text "[llength $buffers] hold buffers, limit $hold_buffer_limit"
if {[llength $buffers] <= $hold_buffer_limit} { pass $text } else { miss $text }

set sram_buffers [dict get $counts "SRAM input pins"]
if {$sram_limit eq ""} {
    puts "no limit set on SRAM input pins"
} elseif {![string is integer -strict $sram_limit]} {
    miss "SRAM input pins: limit '$sram_limit' is not a count"
} else {
    set text "SRAM input pins: $sram_buffers hold buffers, limit $sram_limit"
    if {$sram_buffers <= $sram_limit} { pass $text } else { miss $text }
}

if {$misses} {
    puts "HOLD BUFFER CHECK FAILED: $::env(CHECK_DEF)"
    exit 1
}
puts "HOLD BUFFER CHECK PASSED: $::env(CHECK_DEF)"
