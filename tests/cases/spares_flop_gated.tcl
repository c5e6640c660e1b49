# ==============================================================================
# spares_flop_gated.tcl    A spare flop clocked by a clock gate
# ==============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        break
    }
}
set pin [[$block findInst spare_00_flop_a] findITerm CLK]
$pin disconnect
$pin connect $gated
