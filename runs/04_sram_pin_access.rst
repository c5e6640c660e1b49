..
   ==========================================================================
   04_sram_pin_access.rst    First clock tree and route, SRAM pins unreached
   ==========================================================================

04 SRAM Pin Access
==================

The first run past placement built the clock trees, repaired setup at SS
and hold at FF with both corners loaded, and routed globally. Global
routing was clean and timing nearly met, so detailed routing was started.
It stopped before the first iteration.

::

   [ERROR DRT-0073] No access point for u_hostq.u_queue.u_ram/rd_out[0] (fakeram7_128x64).
   2234 pins have none (fakeram7_128x64/addr_in[0] N: 1, ... fakeram_256x128/we_in FN: 4).
   2234 pins of blocks lie on no track of their layer, or fixed metal shuts them in.

Cause: the floorplan set each SRAM's origin on the row grid (0.27 um in y).
The SRAM pins are M4 stubs 24 nm tall, one track apart, and M4 tracks lie
at 0.012 um plus a multiple of 0.048 um. From a row-grid origin every pin
fell between two tracks, so the router had no way into any of them.

Fix: the floorplan places each macro with ``place_macro``, which puts it on
the track grid of its pins. The macros moved by less than one track, each
pair channel became 11.95 um instead of 12.00 um, and the floorplan check
still passed. The same run also showed that the fill needs the filler cells
of all three Vt flavours, because rows next to RVT and SLVT cells take
their own implant.

=========================  ====================  ====================
Figure                     Before                After
=========================  ====================  ====================
SRAM pins without access   2,234                 0
Detailed routing           stopped               0 violations
Setup at global route, SS  +96.8 ps              +96.4 ps
Hold at global route, FF   +15.0 ps              +15.0 ps
Global route overflow      0                     0
=========================  ====================  ====================

Global routing reported 5 to 12 gcell edges over the derated capacity, all
with free tracks, and no edge short of tracks. Not checked in this run:
sign-off timing, the manufacturability rules and the GDS.
