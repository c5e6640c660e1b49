# ==============================================================================
# spares_pclk_flops_on_clk.tcl    Every spare flop moved onto clk
# ==============================================================================

set block [ord::get_db_block]
set clk   [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]] || [domain_of $inst] ne "pclk"} continue
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $clk
}
