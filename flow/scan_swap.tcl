# ==============================================================================
# scan_swap.tcl    Scan flops in place of plain flops
# ==============================================================================

source flow/config.tcl
source flow/scan.tcl

read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable net
# ------------------------------------------------------------------------------

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# ------------------------------------------------------------------------------
# Flops to swap
# ------------------------------------------------------------------------------

# Plain rising-edge flops without reset; both synchronizer stages stay out.
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} { lappend plain $inst }
}
lassign [synchronizer_flops $plain] first_stages second_stages
set kept {}
foreach inst [concat $first_stages $second_stages] { lappend kept [$inst getName] }
puts "synchronizer flops kept plain: [llength $kept]"
foreach name [lsort $kept] { puts "  $name" }

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# SDFH has the same D, CLK and QN as DFFHQN, so the data polarity is kept.
set swapped 0
foreach inst $plain {
    set name [$inst getName]
    if {$name in $kept} continue
    set scan_name [regsub {^DFFHQN(x\d)_} [[$inst getMaster] getName] {SDFH\1_}]
    set scan_master [$db findMaster $scan_name]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------

# The gates are opened by scan_en during shift; tie cells left without a
# load go with their nets.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set old [$test_enable getNet]
    if {$old eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
}
puts "clock gates on scan_en: $gates"

global_connect
write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
