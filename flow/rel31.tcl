# ==============================================================================
# rel31.tcl    Stage settings of the derivative of release 3.1
# ==============================================================================

# Read after settings.tcl: only what differs from the 1.1 GHz block. Those of
# the ten-slot derivative, with its pins taken from the abstract of release
# 3.0, so that release 3.1 drops into the same top level.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 3:2 at 50% of the derivative's synthesized cells (6,908.7 um2) and
# SRAMs (15,459.3 um2): 4,797 sites by 640 rows
set core_width          259.038
set core_height         172.800

# The pins of release 3.0
set pin_abstract        views/xre_slots10.lef

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Four rows, 27.7 um from the south and north die edges and 39.9 um apart
set feed_rows           {27.7 67.6 107.5 147.3}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Up to two levels, and no SRAM more than 58 ps ahead of the latest
# register
set sram_clock_lift     2
set sram_clock_lead     58
