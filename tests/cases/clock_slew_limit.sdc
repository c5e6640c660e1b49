# ==============================================================================
# clock_slew_limit.sdc    Functional constraints with a tight clock slew limit
# ==============================================================================

source constraints/func.sdc

set_max_transition 20 -clock_path [all_clocks]
