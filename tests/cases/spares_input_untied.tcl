# ==============================================================================
# spares_input_untied.tcl    A spare NAND input on another island's tie
# ==============================================================================

set block [ord::get_db_block]
set pin   [[$block findInst spare_00_nand_a] findITerm A]
$pin disconnect
$pin connect [[[$block findInst spare_01_tie_lo] findITerm L] getNet]
