# ==============================================================================
# scan_inverted_stage.tcl    One inverter added between two chain flops
# ==============================================================================

set block [ord::get_db_block]
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_L]

foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    set scan_in [$flop findITerm SI]
    set driver [[$scan_in getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
    set old [$scan_in getNet]
    set new [odb::dbNet_create $block case_inverted_scan]
    set cell [odb::dbInst_create $block $inverter case_inverter]
    [$cell findITerm A] connect $old
    [$cell findITerm Y] connect $new
    $scan_in disconnect
    $scan_in connect $new
    puts "case: inverter before [$flop getName]"
    break
}
