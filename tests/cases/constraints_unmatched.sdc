# ==============================================================================
# constraints_unmatched.sdc    Functional mode with a name that matches nothing
# ==============================================================================

source constraints/func.sdc

# The bank index is past the eight accumulators, so the query finds nothing.
set_false_path -hold -to [get_cells {g_bank[9].*}]
