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

# ------------------------------------------------------------------------------
# Clock tree and global route repair
# ------------------------------------------------------------------------------

# The block's setup keeps about 28 ps over its goal, and its cell area none:
# with the full spare demand it took 7,506.9 um2 at the margins of 92 and 84
# ps. Setup repair after the tree and at global routing aims 6 and 4 ps
# lower: 7,490.4 um2, setup +131.2 ps and hold +21.0 ps in the flow. At 80
# and 76 ps the area was 7,475.6 um2 but setup +102.2 ps.
set cts_setup_margin    86
set route_setup_margin  80
