# ==============================================================================
# settings.tcl    Stage settings of the 1.1 GHz block
# ==============================================================================

# A speed grade names a file of its own in FLOW_GRADE, which config.tcl reads
# after this one, so that it sets only what differs.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core of 3:2 at 50% of the frozen netlist's cells and SRAMs
set core_width          236.682
set core_height         157.680

# Signal pins from this abstract; empty, the pin placer sets them.
set pin_abstract        ""

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Heights of the rows of supply feeds on the M9 pins, as the sign-off
# configuration gives them. An SRAM that reaches outside their span gets
# the denser grid.
set feed_rows           {27.7 80.0 132.2}

# ------------------------------------------------------------------------------
# Constraints in the layout
# ------------------------------------------------------------------------------

# Setup from the free scan_en is timed in func as well.
set scan_enable_setup   1

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set place_density       0.60

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Islands of spare cells for metal-only fixes, off in the block. Their reach
# is the plan's distance bound (30 um in the rows, 20 um at the port and CRC
# registers) less 2 um: the row points are sampled 1.5 um apart, and few
# registers move farther after global placement.
set spare_islands       0
set spare_row_reach     28
set spare_port_reach    18

# ------------------------------------------------------------------------------
# Placement repair
# ------------------------------------------------------------------------------

set place_setup_margin  10

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Buffer levels of the built tree that an SRAM clock pin skips, and how far
# ahead of the latest register it may then be clocked, with the cells that
# its buffer may take in turn, fastest first
set sram_clock_lift     0
set sram_clock_lead     0
set sram_clock_cells    {BUFx16f_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Clock tree repair
# ------------------------------------------------------------------------------

# Setup at the slow corner and hold at both, each aimed at its release goal
# (setup 100 ps, hold 20 ps) corrected by the median difference between
# placement estimates and sign-off's extraction on the final netlist of
# release 1.0. Near-critical setup ends read 8 ps pessimistic, and scan and
# register hold ends 0.6 ps optimistic.
set cts_setup_margin    92
set cts_hold_margin     21

# ------------------------------------------------------------------------------
# Global route repair
# ------------------------------------------------------------------------------

# The same goals corrected for global-route estimates: setup ends read 16 ps
# pessimistic, hold ends 0.7 ps optimistic.
set route_setup_margin  84
set route_hold_margin   21

# A logic cell whose paths all keep more than this at SS goes one Vt slower.
set recover_slack       250

# ------------------------------------------------------------------------------
# Routed ECO
# ------------------------------------------------------------------------------

# The release goals plus what the incremental route moves the ends that it
# does not touch (up to 0.5 ps of hold seen).
set eco_setup_margin    102
set eco_hold_margin     21
