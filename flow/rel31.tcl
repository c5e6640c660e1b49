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

# Up to two levels. With these pins the registers arrive at about 241 to
# 265 ps after the tree (estimates). A BUFx16f two levels up clocks the
# SRAMs 58 to 72 ps ahead of the latest register, more than the skew limit
# allows, and one level up not ahead at all, which left 1,188 hold buffers
# on SRAM inputs. So a buffer two levels up steps through slower cells
# before it moves down. The lifts also make the latest register about 8 ps
# later, and at 272 ps the derated skew limit of 80 ps allows a lead of
# 55.6 ps: a lead of 58 ps read 82.0 ps at the tree stage, and 54 ps reads
# 77.5 ps and leaves 462 SRAM-input hold buffers on the final layout.
set sram_clock_lift     2
set sram_clock_lead     54
set sram_clock_cells    {BUFx16f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
