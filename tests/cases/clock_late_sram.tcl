# ==============================================================================
# clock_late_sram.tcl    Twelve buffers ahead of one SRAM clock pin
# ==============================================================================

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { set sram $inst }
}
set clock_pin [$sram findITerm clk]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$sram getLocation] x y
for {set index 0} {$index < 12} {incr index} {
    set cell [odb::dbInst_create $block $buffer case_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block case_delay_net_$index]
    [$cell findITerm Y] connect $net
}
$clock_pin connect $net
puts "case: [$sram getName] clocked through 12 buffers"
