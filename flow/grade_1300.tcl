# ==============================================================================
# grade_1300.tcl    Stage settings of the 1.3 GHz grade
# ==============================================================================

# Read after settings.tcl: only what differs from the 1.1 GHz block. The
# period comes from the grade's own constraints.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The pins of release 1.0, which 1.1 and 1.2 kept
set pin_abstract        views/reference/xre_1.0.lef

# ------------------------------------------------------------------------------
# Constraints in the layout
# ------------------------------------------------------------------------------

# In func, setup from the free scan_en reaches the pclk flops' SE pins under
# the one-period crossing bound, after its 272.7 ps budget, and setup repair
# sized chain 8 up for it. scan_en is held at 0 in func, and shift times the
# same paths at 10 ns, so the layout drops its func setup paths.
set scan_enable_setup   0

# ------------------------------------------------------------------------------
# Clock tree repair
# ------------------------------------------------------------------------------

# Aimed at 25 ps of sign-off setup slack (goal 10 ps plus the estimate
# spread), with placement estimates 6.8 ps pessimistic on the 1.1 netlist.
set cts_setup_margin    18

# ------------------------------------------------------------------------------
# Global route repair
# ------------------------------------------------------------------------------

# Global-route estimates read 16.6 ps pessimistic.
set route_setup_margin  8

# ------------------------------------------------------------------------------
# Routed ECO
# ------------------------------------------------------------------------------

set eco_setup_margin    27
