# ==============================================================================
# rel15.tcl    Stage settings of the block of release 1.5
# ==============================================================================

# Read after settings.tcl: only what differs from the block. Those of the
# spare-cell revision, with the SRAM clock pins lifted as in the derivative.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The pins of release 1.0, which every later release of the block kept
set pin_abstract        views/reference/xre_1.0.lef

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set spare_islands       1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Laid out anew with the SRAM clock pins on the register tree, the block
# took 970 hold buffers on SRAM inputs, against 672 in release 1.3 and the
# limit of 708. Each SRAM clock pin is lifted up to two levels, and no SRAM
# more than 58 ps ahead of the latest register, as in the derivative, which
# then took 282.
set sram_clock_lift     2
set sram_clock_lead     58
