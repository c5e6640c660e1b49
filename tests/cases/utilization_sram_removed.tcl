# ==============================================================================
# utilization_sram_removed.tcl    One accumulator SRAM taken out
# ==============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        puts "case: [$inst getName] removed"
        odb::dbInst_destroy $inst
        break
    }
}
