# ==============================================================================
# spares_island_missing_cell.tcl    One island without its second NOR
# ==============================================================================

odb::dbInst_destroy [[ord::get_db_block] findInst spare_00_nor_b]
