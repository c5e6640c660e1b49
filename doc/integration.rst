================================================================
XRE die-failure rebuild engine: integration notes
================================================================

1 Block
=======

XRE is delivered as one hardened block, ``xre``, for the controller's top
level on ASAP7. It is timed flat, because it holds no hardened partition of
its own. The hand-off views are built by ``make views`` from a clean
checkout and are listed in section 2. Figures in these notes come from the
runs named in ``runs/`` and are estimates where they rest on the SRAMs'
typical-only timing views.

2 Views
=======

The views are given in the following table. All are written under
``build/flow/views/`` and none is committed.

==================== ==========================================================
View                 Contents
==================== ==========================================================
GDS                  Routed and filled layout, kit cells and SRAMs merged
LEF                  Abstract with pins, obstructions and the M9 supply pins
Liberty, slow        Timing model at SS, 0.63 V, 100 C, written in its own run
Liberty, fast        Timing model at FF, written in its own run
Netlist              Final Verilog netlist with scan stitched
SPEF                 Parasitics at each corner
SDC                  Constraints of both modes (``func``, ``shift``)
==================== ==========================================================

3 Clocks and resets
===================

``clk`` enters at the middle of the south edge, ``pclk`` on the west edge.
The top must balance its own clock tree against the block's insertion
delay, which ``make check-clock-tree`` reports for each corner and mode.
The figures of the signed-off build (run 09) are given in the following
table, in ps from the clock port, with the constraints' 5% derates. They
include the delay of the constraints' driving cell on the clock port
(20.8 ps for ``clk`` and 8.7 ps for ``pclk`` at SS), which the top replaces
with its own tree. The SRAM arrivals rest on typical-only views and are
estimates.

====== ====== ========= ========= ========= =============== ===========
Clock  Corner Earliest  Mean      Latest    Skew (nominal)  SRAM pins
====== ====== ========= ========= ========= =============== ===========
clk    SS     189.7     233.4     244.2     21.5            214 to 225
clk    TT     140.5     172.6     183.1     20.0            159 to 165
clk    FF     111.6     138.2     149.6     20.4            127 to 134
pclk   SS     64.7      78.8      79.5      4.6
pclk   FF     38.8      47.0      47.8      2.9
====== ====== ========= ========= ========= =============== ===========

The block's limit is 350 ps at every flop and SRAM clock pin, with at most
80 ps of skew. Shift mode has the same tree and the same figures.

``rst_n`` and ``presetn`` are asynchronous, active low, and must be held low
for the minimum lengths of the specification, section 3.2 (24 ``clk``
cycles and 4 ``pclk`` cycles for ``rst_n``, 4 ``pclk`` cycles for
``presetn``), with both clocks running.

4 Ports and budgets
===================

Pins are placed by side: ingress and command on the south edge, egress and
map update on the north edge, host request, APB and the interrupt on the
west edge, and scan on the east edge. The port budgets of the
specification, section 8.5, are the block's share of each path. The top
must deliver every ``clk`` input within the remaining part of the 909 ps
period less 27 ps of uncertainty, counted from the block's mean clock
arrival.

5 Power
=======

The block's supply pins are on M9. M8 and M9 carry power only, and every
fourth M7 track across the block is left free for top-level routing. The
static IR drop limit of 2% per rail is shared between the block and the top,
since their drops add. The block's own share is reported by the sign-off run.

6 Firmware contract
===================

After a ``clk``-domain reset, firmware must not set ``CTRL.ENABLE`` until
the flash fabric has returned or cancelled every command issued before the
reset and the remap table has been reloaded (specification, section 3.5).
The watchdog limit must exceed the longest time a slot can wait for a
member from the flash fabric.
