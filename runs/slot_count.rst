..
   ==========================================================================
   slot_count.rst    Choice of the slot count after trial synthesis
   ==========================================================================

Slot Count
==========

The requirements accept 6 to 10 slots after trial synthesis and ask for
the count nearest 50,000 placed cells. The RTL was synthesized at 8 and at
10 slots with the same script and libraries, and the 8-slot netlist was
placed (run 03).

=====  ================  ==========  =============  ==================
Slots  Synthesis cells   Registers   Area (um2)     Placed cells
=====  ================  ==========  =============  ==================
8      37,953            10,471      18,272         41,907
10     42,875            11,932      21,906         about 47,300 (est.)
=====  ================  ==========  =============  ==================

Each slot adds about 2,460 cells in synthesis. The placed figure at 10
slots is an estimate from the ratio of placed to synthesized cells at 8
(1.10), not a run.

Eight slots were kept. The requirements and the plan fix the block at 11
SRAM macros, which is 8 slots, and 10 slots would give 13 macros and the
second floorplan of the plan, with the remap table and map queue in the
north band. The placed count at 8 slots is 8,100 cells short of 50,000
before the clock tree, hold repair and routing repair add their buffers,
so the final figure is given by the routed runs in this folder. The count
stays off the figure by that amount, and no logic was added to reach it.
