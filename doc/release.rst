================================================================
XRE die-failure rebuild engine: releases 1.0 to 3.0
================================================================

1 Release
=========

Release 1.0 of ``xre`` is the routed and signed-off block at ``SLOTS`` = 8,
with eleven SRAM macros, on ASAP7 at 1.1 GHz. The RTL is the one frozen
for layout, and the outline, pins and reserved M7 tracks are fixed. The
block is signed off by the sign-off command at its release bars, with an
empty pending list. The integration notes give what the top level needs
to place, route and time the block.

2 Views
=======

The views are given in the following table. ``make views`` builds all of
them from a clean checkout, and the three committed ones are held equal
to the rebuilt ones by sign-off's rebuilt check.

====================  ==========================  ============================
View                  Corner or mode              Where
====================  ==========================  ============================
Abstract (LEF)        none                        ``views/xre.lef``
Timing model          SS, 0.63 V, 100 C, func     ``views/xre_slow.lib``
Timing model          FF, func                    ``views/xre_fast.lib``
GDS                   none                        ``build/flow/views/xre.gds``
Netlist               none                        ``build/flow/views/xre.v``
Parasitics (SPEF)     SS and FF                   ``build/flow/views/``
Constraints (SDC)     func                        ``build/flow/views/xre.sdc``
====================  ==========================  ============================

``make check-abstract`` holds the abstract to the routed layout (every
reserved M7 track open, all block metal covered, every pin as laid out),
and ``make check-models`` holds each timing model to the flat routed
block within 20 ps per port.

3 Signed-off figures
====================

The figures of the release build are given in the following table. They
come from the whole sign-off with ``--record`` (run 17 of the run
records) and from the project's own checks that followed it. The release
sign-off of a fresh clone of the release commit is recorded with the
runs.

========================================  ==================  ===============
Figure                                    Value               Source
========================================  ==================  ===============
Setup slack, SS, func (909 ps, 5% OCV,    +134.0 ps           sign-off slack
27 ps uncertainty)
Setup slack, SS, shift (10 ns)            +6.38 ns            sign-off slack
Hold slack, FF (8 ps uncertainty)         +13.5 ps            sign-off slack
Hold slack, SS                            +39.7 ps            sign-off slack
Clock insertion delay, latest, derated    252.0 ps SS,        own clock check
                                          150.5 ps FF
Clock skew, derated and nominal, SS       55.5 ps, 23.4 ps    own clock check
Static IR drop, VDD and VSS               1.41%, 1.35%        sign-off ir
Power on the workload, TT                 66.9 mW             sign-off power
Rate, 8 slots                             4,097 cycles per    bench
                                          chunk
Rate, 4 slots, dead die first and last    4,099 and 4,099     bench
Coverage, lines and branches              100%, 100%          sign-off
Mutants caught, all and control           29 of 30, 18 of 20  sign-off
Planted design faults caught              2 of 2              sign-off
Synthesized cells                         37,163              sign-off size
Placed cells, taps and fill aside         49,683              sign-off
SLVT share                                1.9%                own check
Die                                       238.842 x 159.840   sign-off
                                          um (38,176.5 um2)
Starting utilization                      50.0%               own check
DRC beyond the stock rules, LVS,          0, pass, 0          sign-off
router violations
Reserved M7 segments, low trunk           0, 0, 0             own rules
segments, unpadded instances                                  check
========================================  ==================  ===============

4 Known limitations
===================

The following limitations are open in this release.

* Hold at FF has 13.5 ps of margin, and flat timing at the top level can
  read a few picoseconds worse than the block alone.
* The IR drop is an estimate. It rests on typical-only SRAM power with
  assumed figures, and on the feed points of the integration notes,
  section 8. VDD leaves 0.59% of the 2% limit for the top level.
* The SRAM timing rests on the kit's typical-only views, derated by 10%,
  and the SRAMs are empty cells in the GDS.
* The timing models carry the router's own cell delays, up to 16.9 ps more
  pessimistic than the open timer on a few control inputs, and no derate.
  The top must apply the block's 5% derates to them.
* The abstract does not carry the double spacing of the block's M7 clock
  trunks, and the M4 and M5 signal pins lie inside the obstruction of
  their layer.
* Sign-off's DRC deck reads a fifth of the die's windows at each run. Four
  draws were run on the layout of run 12, each clean. The release layout
  differs from it only after global routing, and was read with the
  default draw.
* Keeping the clock trunks on M6 and M7 relies on a hook of the router,
  and the project's rules check confirms it on each build.
* The bank forwarding proof is bounded (depth 24) and leaves out drain and
  fill.
* Two slots finishing in the same cycle cannot be driven from the ports
  and are untested, and three mutants survive that change nothing that the
  specification defines.

5 Release 1.1
=============

Release 1.1 of ``xre`` keeps the RTL, outline, pins and reserved M7 tracks
of release 1.0 and is laid out again. It removes most hold buffers at
their cause, meets the hold goal of 20 ps at FF set in the sign-off
configuration, and keeps the clock trunks off the M7 tracks beside the
reserved ones. Its abstract equals that of release 1.0, so the block
drops into the same top level unchanged. The timing models are rebuilt
from the new layout. The views are those of section 2.

5.1 Changes
-----------

The changes of release 1.1 are the following.

* The scan chains are restitched after clock tree synthesis. The flops of
  each leaf buffer, and the leaves of each gate domain, are kept together
  in one run of a chain. The nine chains keep their ports and lengths
  (eight on ``clk``, balanced within one flop, and one on ``pclk``).
  Consecutive flops on different leaves fell from 4,225 to 305, those in
  different gate domains from 883 to 8, and the scan wiring from 39.1 to
  21.3 mm, against the chains as stitched after global placement.
* Scan flops are RVT. The RVT flop's clock-to-QN is 6 to 7 ps later at FF
  than the LVT flop's, with the same footprint, which covers the hold of
  a scan connection inside one leaf. Setup repair returns the flops of
  late paths to LVT, and the final netlist holds 10,451 RVT and 320 LVT
  scan flops. Synchronizer flops and clock buffers stay LVT.
* Hold repair may use the kit's RVT delay cells HB1xp67 to HB4xp67, which
  give 1.5 to 2 times the delay of a buffer of the same area at FF. The
  router reaches their pins with no violation, and DRC is clean.
* The repair margins are set from the measured difference between each
  stage's parasitic estimate and sign-off's extraction on the final
  netlist of release 1.0. Hold repair pads only the ends under its margin
  and keeps the stage's setup margin. The margins are given in the
  following table.

  ==================  ==============  ===============
  Stage               Setup margin    Hold margin
  ==================  ==============  ===============
  Clock tree          92 ps           21 ps
  Global routing      84 ps           21 ps
  ECO                 102 ps          21 ps
  ==================  ==============  ===============

* An ECO stage follows detailed routing. It times the routed layout on
  OpenROAD's extraction, which equals sign-off's, repairs the ends inside
  its margins, routes the changed nets again and extracts once more. In
  the release build it added 167 buffers (88 on SRAM inputs, 69 on scan
  paths, 10 elsewhere), resized 62 cells and rerouted 458 nets, with no
  routing violation, in 7 s.
* After setup repair at global routing, 1,300 logic cells whose paths all
  keep more than 250 ps of setup slack at SS are moved one Vt slower to
  recover leakage. The timer's own power recovery is not used, because it
  gave nothing back while it kept the setup margin, and without a margin
  it gave back 17 um2 for a setup slack of 11.7 ps.
* The clock trunk nets carry double spacing on M6 and M7, which keeps them
  off the M7 tracks on either side of every reserved track. Release 1.0
  had 393 trunk segments (970 um) there. The rules check counts them as
  its fourth count.
* ``make check-abstract`` also compares the abstract with that of release
  1.0 (``views/reference/xre_1.0.lef``). The outline, the 735 signal
  pins, the 2 supply pins and the 933 M7 openings are unchanged.
* ``make check-hold-buffers`` fails above 3,500 hold buffers in the final
  netlist and runs in ``make signoff``. ``make margins`` measures the
  estimate differences, and ``make paths`` also reports the scan
  connections by leaf and gate domain.
* The sign-off configuration carries the goals of release 1.1: hold slack
  at least 20 ps, setup slack at least 100 ps, cell area at most
  7,500 um2 and power at most 66.3 mW.

5.2 Signed-off figures
----------------------

The figures of both releases are given in the following table. Those of
release 1.1 come from the whole sign-off with ``--record`` (run 27 of the
run records), which gave SIGNOFF PASS, and from the project's own checks
that followed it. The sources are those of section 3. The release
sign-off of a fresh clone of the release commit (run 29) gave SIGNOFF
PASS with 31 checks at the release bars, the same figures and passing own
checks.

==========================================  ==============  ==============  ============
Figure                                      1.0             1.1             Goal of 1.1
==========================================  ==============  ==============  ============
Setup slack, SS, func                       +134.0 ps       +111.6 ps       >= 100 ps
Setup slack, SS, shift                      +6.38 ns        +6.34 ns
Hold slack, FF, both modes                  +13.5 ps        +21.0 ps        >= 20 ps
Hold slack, SS                              +39.7 ps        +47.2 ps
Hold slack, TT                              +24.3 ps        +29.1 ps
Cell area                                   7,859.8 um2     7,372.7 um2     <= 7,500 um2
Utilization with SRAMs, routed              55.4%           54.1%
Placed cells, taps and fill aside           49,683          43,467
Hold buffers                                8,104           1,442           <= 3,500
Hold buffers on SRAM inputs                 1,199           708
Hold buffers on scan paths                  5,962           294
Hold buffers on port inputs                 867             399
Other hold buffers                          76              41
Power on the workload, TT                   66.869 mW       65.395 mW       <= 66.3 mW
Insertion delay, latest, derated, SS        252.0 ps        237.6 ps
Insertion delay, latest, derated, FF        150.5 ps        143.7 ps
Clock skew, derated and nominal, SS         55.5, 23.4 ps   53.8, 25.0 ps
Mean clock arrival and skew, sign-off, SS   227.7, 19.6 ps  216.0, 21.7 ps
Static IR drop, VDD and VSS                 1.41%, 1.35%    1.31%, 1.34%
SLVT share                                  1.9%            1.9%
Wire length                                 461,427 um      444,184 um
Trunk segments beside reserved M7 tracks    393             0
DRC beyond stock, LVS, router violations    0, pass, 0      0, pass, 0
==========================================  ==============  ==============  ============

The rates, coverage, mutants and planted faults are unchanged from
section 3. The power of release 1.1 divides into 34.89 mW internal,
10.06 mW switching and 1.45 mW leakage, and the SRAMs take 40.26 mW of
it, assumed figures included.

5.3 Known limitations
---------------------

The following limitations are open in release 1.1.

* Hold at FF has 21.0 ps of slack against the goal of 20 ps, which is
  thin, and flat timing at the top level can read a few picoseconds worse
  than the block alone.
* ASAP7 has one set of RC rules, so the slow and the fast corner share
  their wire parasitics.
* The IR drop is an estimate. It rests on typical-only SRAM power with
  assumed figures, and on the feed points of the integration notes,
  section 8. VSS leaves 0.66% of the 2% limit for the top level.
* The SRAM timing rests on the kit's typical-only views, derated by 10%,
  and the SRAMs are empty cells in the GDS.
* The timing models carry no derate, and the top must apply the block's 5%
  derates to them. They read up to 12.5 ps more pessimistic than the flat
  block at SS and 6.3 ps at FF, on a few control inputs.
* The abstract does not carry the double spacing of the clock trunks.
  The trunks are kept off the M7 tracks beside the reserved ones, which
  the rules check counts, so a top-level wire on a reserved track never
  runs at the minimum spacing next to a trunk.
* Sign-off's DRC deck reads 77 of the die's 384 windows at each run. The
  layout of release 1.1 was read with the default draw and five others
  (``--seed`` 1 to 5), all clean, but the draws are not known to cover
  the whole die.
* The pclk scan chain takes 96 hold buffers on 98 flops, because setup
  repair sized the APB registers to LVT SDFHx4, the fastest scan flop.
* Keeping the clock trunks on M6 and M7 relies on a hook of the router,
  and the project's rules check confirms it on each build.
* The bank forwarding proof is bounded (depth 24) and leaves out drain and
  fill.
* Two slots finishing in the same cycle cannot be driven from the ports
  and are untested, and three mutants survive that change nothing that the
  specification defines.
* The buffers on the SRAM write-data inputs remain the largest class of
  hold buffers (708 of 1,442). An earlier SRAM clock was tried twice and
  taken back. A latency target for the SRAMs was taken by the tree builder
  as skew to balance, which made the whole tree 30 to 40 ps later with
  twice the clock buffers. Moving an SRAM's leaf buffer one level up gains
  about 40 ps at SS, which breaks the 80 ps skew limit, and for six of the
  eight accumulators the level above is the bank's clock gate.
* Scan flops in RVT depart from the plan, which takes LVT as the base
  flavour of flops and clock buffers. The departure fixes hold at its
  cause, because the RVT flop's clock-to-QN is 6 to 7 ps later at FF.

6 Release 1.2
=============

Release 1.2 of ``xre`` adds ``CTRL.STOP``, which ends a busy sweep early
(specification, section 2.2), as a functional ECO on the final layout of
release 1.1. Twelve gates are added to the routed block, and no cell of
1.1 is moved, resized or removed. The outline, pins, abstract, clock tree
and scan chains are those of release 1.1, so the block drops into the
same top level unchanged. The views are those of section 2, built from
the ECO layout by ``make stop-views`` under ``build/sweep_stop/views/``,
and the committed abstract and timing models are theirs.

6.1 Register change for firmware
--------------------------------

``CTRL`` bit 2 is ``STOP`` (write 1; reads 0). A ``CTRL`` write with
``STOP`` set while ``STATUS.SWEEP_BUSY`` is 1 stops the sweep. The
stripes already started finish with their chunks and records, and
``SWEEP_BUSY`` falls and ``IRQ_STATUS.SWEEP_DONE`` is set after the last
of them, as at a normal end. The write sets ``ENABLE`` as any ``CTRL``
write does, so 0x5 stops the sweep and keeps host rebuilds going, and 0x4
stops both. Firmware written for release 1.1 that writes ones to the
unused bits of ``CTRL`` must write 0 to bit 2 with ``START``, because a
write with both bits set starts no sweep. ``SWEEP_FIRST`` and
``SWEEP_LAST`` may now be written whenever ``SWEEP_BUSY`` is 0, so that a
stopped sweep can be resumed at another stripe while host rebuilds run.
The table of requests that meet in the interface description has a row
for each case.

6.2 Changes
-----------

The changes of release 1.2 are the following.

* The RTL, bench and model changes are patches in ``eco/sweep_stop/``,
  which ``make stop-src`` applies to a copy under ``build/``. The RTL in
  ``rtl/`` and the flow of 1.1 are unchanged, and ``make`` rebuilds the
  1.1 layout exactly.
* ``eco/sweep_stop/eco.tcl`` runs on the final 1.1 database after its
  timing repair. It finds the registers by the names that synthesis kept,
  adds the gates in free sites next to their pins, removes only the fill
  under them, legalizes the new cells alone and routes the changed nets
  again. The block's timing repair stage, fill and the GDS merge follow.
* ``signoff/xre_sweep_stop.toml`` signs off the ECO layout with the
  locked limits of the block, a ``[frozen]`` table (ports, pins, pin
  order, outline, clock tree and placement of the 1.1 layout), the goals
  of the ECO and those of release 1.1. Both configurations share
  ``signoff/xre_block.toml``.
* The patched walker is proved to allocate no sweep stripe after a STOP
  until the next START, and six bench runs check the function at the
  ports on the patched RTL and on the ECO netlist.

6.3 Signed-off figures
----------------------

The figures of the ECO against release 1.1 are given in the following
table. Both come from the whole sign-off with ``--record`` of run 33 in
the run records, which gave SIGNOFF PASS for both configurations. The
release sign-off of a fresh clone of the release commit, ``2fcb987`` (run
34), gave SIGNOFF PASS for both at the release bars with the same
figures, and the own checks passed.

==========================================  ==============  ==============  ============
Figure                                      1.1             1.2             Goal of 1.2
==========================================  ==============  ==============  ============
Cells added by the ECO                      n/a             12              <= 40
Cells of 1.1 removed, resized, moved        n/a             0, 0, 0
Nets rerouted by the ECO                    n/a             30              <= 200
Setup slack, SS, func                       +111.6 ps       +111.6 ps       >= 100 ps
Hold slack, FF, both modes                  +21.0 ps        +21.0 ps        >= 20 ps
Cell area                                   7,372.7 um2     7,373.8 um2     <= 7,500 um2
Power on the workload, TT                   65.395 mW       65.395 mW       <= 66.3 mW
Placed cells, taps and fill aside           43,467          43,479
Worst setup and hold through the new cells  n/a             +298.8 ps SS,
                                                            +57.2 ps FF
Static IR drop, worst rail                  1.34%           1.34%
DRC beyond stock, LVS, router violations    0, pass, 0      0, pass, 0
==========================================  ==============  ==============  ============

The rates are 4,097, 4,099 and 4,099 cycles per chunk, as before.
Coverage of the patched RTL is 100% of lines and branches, and 29 of 30
and 19 of 20 mutants are caught. All four planted faults are caught.

6.4 Known limitations
---------------------

The limitations of section 5.3 remain. Release 1.2 adds the following.

* The sign-off command runs at most twelve runs of a bench, and those are
  the runs of release 1.1. The six stop runs are run by the project's own
  targets, on the patched RTL and on the ECO netlist from one random
  start, and the sign-off command's mutants are drawn against the twelve
  old runs.
* The end of a stopped sweep within 4 ``clk`` cycles, when nothing is
  left to drain, is not proved. The bench sees it through the APB, within
  about 35 cycles.
* Whether ``SWEEP_DONE`` is set when a ``clk`` reset ends a stopped sweep
  is not specified.

7 Release 2.0
=============

Release 2.0 of ``xre`` is a 1.3 GHz speed grade of the block. It
implements the function of release 1.2 again, from synthesis to GDS, with
``clk`` at 769 ps in ``func``, in the outline, pins and abstract of
release 1.0, so it drops into the same top level in place of release 1.2
(integration notes, section 11). Releases 1.1 and 1.2 stay as they were,
and ``make`` still rebuilds their layouts exactly. The port budgets are
unchanged in ps, and the rates in cycles, so the grade moves about 18%
more data per second.

7.1 Views
---------

The grade's views are given in the following table. ``make grade-views``
builds them under ``build/grade_1300/views``, and sign-off holds the
committed ones equal to the rebuilt ones.

====================  ==========================  ================================
View                  Corner or mode              Where
====================  ==========================  ================================
Abstract (LEF)        none                        ``views/xre.lef``, shared
Timing model          SS, 0.63 V, 100 C, func     ``views/xre_1300_slow.lib``
Timing model          FF, func                    ``views/xre_1300_fast.lib``
GDS, netlist, SPEF    none, SS and FF             ``build/grade_1300/views/``
====================  ==========================  ================================

7.2 Changes
-----------

The changes of release 2.0 are the following.

* ``flow/settings.tcl`` holds the stage settings of the block, and
  ``flow/grade_1300.tcl`` the grade's, which the same stage scripts read
  after it. ``constraints/func_1300.sdc`` times ``clk`` at 769 ps.
* ``signoff/xre_1300.toml`` signs off the grade with its locked limits
  (SRAM power scaled to 2.4 and 1.2 mW), its goals and the faults of the
  1.2 configuration, planted in its own patched copy. The modes now stand
  in each configuration, not in the shared block file.
* The scan ports' functional budget is held at 272.7 ps in each ``func``
  file, where it was 0.3 of the period.
* The specification states the reset minimum in edges, which holds at
  both grades, and gives the grade's clock, APB access length, tree
  budget and SRAM power. A ``clk`` reset that ends a stopped sweep sets
  no ``SWEEP_DONE``, and the run ``stop_reset`` checks it.
* ``make signoff`` builds the three layouts side by side, runs the three
  configurations in parallel and then the own checks of each. The
  gate-level stop runs start from three random states.

7.3 Signed-off figures
----------------------

The grade's figures against release 1.2 are given in the following
table. They come from the whole sign-off of the grade with ``--record``
(run 37 in the run records), which gave SIGNOFF PASS, and the own checks
after it. The release sign-off of a fresh clone of the release commit,
``94aa5ad`` (run 38), gave SIGNOFF PASS for the grade, the block and the
ECO at the release bars with the same figures, and the own checks passed
on the three layouts.

==========================================  ==============  ==============  ============
Figure                                      1.2, 1.1 GHz    2.0, 1.3 GHz    Goal of 2.0
==========================================  ==============  ==============  ============
Setup slack, SS, func                       +111.6 ps       +24.0 ps        >= 10 ps
Hold slack, FF, both modes                  +21.0 ps        +21.0 ps        >= 20 ps
Cell area                                   7,373.8 um2     7,373.0 um2     <= 7,800 um2
Power on the workload, TT                   65.395 mW       77.367 mW       <= 80 mW
SLVT share of cells                         1.9%            2.5%            <= 35%
Clock insertion, latest at SS; skew         237.6, 53.8 ps  239.0, 48.3 ps  350, 80 ps
Static IR drop, worst rail                  1.34%           1.55%           <= 2%
Hold buffers                                1,442           1,675           <= 3,500
Placed cells, taps and fill aside           43,479          43,731
Timing models against the flat block        12.5, 6.3 ps    15.9, 8.1 ps    <= 20 ps
DRC beyond stock, LVS, router violations    0, pass, 0      0, pass, 0
==========================================  ==============  ==============  ============

The power is 29.7 mW in the cells and clock tree and 47.6 mW in the
SRAMs, the SRAM part being Liberty's and the limits' power. The rates
are 4,097, 4,099 and 4,099 cycles per chunk, as in release 1.2.

7.4 Known limitations
---------------------

The limitations of sections 5.3 and 6.4 remain, except that the stop runs
now run at gate level from three random starts and the outcome of a
``clk`` reset during a stopped sweep is specified. The grade adds the
following.

* Hold at FF is +21.0 ps, 1.0 ps over its goal, set by clock skew on
  scan connections. Setup has 14 ps over its goal, on the
  ``eg_ready`` port ends.
* The SRAM input hold buffers grew from 708 to 922, still the largest
  class. The SRAMs ask 50 ps of hold on every input at every corner, and
  their write data comes from flops on the same clock leaves through
  faster cones. Clocking the SRAMs earlier than their flops would trade
  this hold against the SRAM write class (+69.2 ps of setup) and was not
  tried.
* The power and IR figures rest on the SRAMs' typical-only views and the
  scaled power of the limits, so they are estimates.
* The sign-off command's bench runs are the twelve of release 1.1, as in
  1.2, so the six stop runs at 0.769 ns are judged by the project's own
  targets.

8 Release 3.0: the Ten-Slot Derivative
======================================

Release 3.0 adds a second product, the derivative ``xre_slots10``. It
implements the function of release 1.2 with ``SLOTS`` = 10 (ten
accumulator SRAMs and 13 SRAMs in all), built from synthesis to GDS with
``clk`` at 909 ps (1.1 GHz) in ``func``. What the slot count changes at the ports
and registers is given in the specification, section 6.5. The port list,
the pin edges and layers and the manufacturability rules are those of the
block, in an outline of its own, 261.198 x 174.960 um. The derivative
does not drop into the block's place. It has its own abstract and timing
models (integration notes, section 12). Releases 1.1, 1.2 and 2.0 stay as
they were, and ``make`` still rebuilds their layouts exactly.

8.1 Views
---------

The derivative's views are given in the following table. ``make slots10``
builds them under ``build/slots10/views``, and sign-off holds the
committed ones equal to the rebuilt ones.

====================  ==========================  ==================================
View                  Corner or mode              Where
====================  ==========================  ==================================
Abstract (LEF)        none                        ``views/xre_slots10.lef``
Timing model          SS, 0.63 V, 100 C, func     ``views/xre_slots10_slow.lib``
Timing model          FF, func                    ``views/xre_slots10_fast.lib``
GDS, netlist, SPEF    none, SS and FF             ``build/slots10/views/``
Layout picture        none                        ``doc/xre_slots10_routed.png``
====================  ==========================  ==================================

The pins are given in the integration notes, section 3.2.

8.2 Changes
-----------

The changes of release 3.0 are the following.

* The derivative's RTL is a copy of ``rtl/`` with the sweep-stop patches
  of ``eco/sweep_stop/`` and ``flow/slots10.patch``, which sets ``SLOTS``
  to 10. ``flow/slots10_bench.patch`` adds the test ``slot_cycle`` to the
  bench's apb run. Make applies them under ``build/slots10/src``.
* ``flow/settings.tcl`` holds the block's core (236.682 x 157.680 um) and
  feed rows (27.7, 80.0 and 132.2 um), and the SRAM clock settings
  ``sram_clock_lift`` and ``sram_clock_lead`` at 0, so the block is built
  as before. ``flow/slots10.tcl``, read after it, sets the core to
  259.038 x 172.800 um, four feed rows at 27.7, 67.6, 107.5 and 147.3 um,
  a lift of two levels and a lead of 58 ps.
* The floorplan closes the macro row where both end macros fit. Otherwise
  the remap table closes the row at the west end, and the map queue is
  placed in the north band, flush north with its pins to the west, 45 um
  east of the middle under the map update pins. A pair that track
  snapping brings within a halo of its neighbour steps one site east. The
  ingress pins lie at the quarter points of the bank row, 4 um clear of
  ``clk`` and ``rst_n``.
* The power grid gives the denser grid of the host queue to every SRAM
  that reaches beyond the feed rows, chosen by position.
* Each SRAM clock pin can take a BUFx16f of its own, fed from up to
  ``sram_clock_lift`` levels above the pin and never from above a clock
  gate, so that the SRAM is clocked ahead of its flops. A buffer moves
  down a level while its SRAM would be clocked more than
  ``sram_clock_lead`` ahead of the latest register. The tree stage stops
  on the derated skew.
* The supply feeds moved from the shared block file into each
  configuration, unchanged for the block, its ECO and the grade.
  ``signoff/xre_slots10.toml`` signs off the derivative with its own
  feeds, modes, goals, planted faults and rebuilt views.
* ``make signoff`` builds the four layouts side by side, signs off the
  four configurations in parallel, runs the own checks of each layout and
  prints a summary of the verdicts and the own-check results.
* CI adds the derivative's flow through global placement, its early
  sign-off and its equivalence proof.

8.3 Goals and Signed-off Figures
--------------------------------

The derivative's goals are given in the following table, with the figures
of release 1.2 and those of the derivative's whole sign-off with
``--record`` (run 43 of the run records) and the own checks on its
layout. The release sign-off of ``aedad59`` (run 44) gave the same
figures, with SIGNOFF PASS for all four configurations at the release
bars.

==========================================  ==============  ==============  =================
Figure                                      1.2, 8 slots    Goal of 3.0     Run 43
==========================================  ==============  ==============  =================
Setup slack, SS, func                       +111.6 ps       >= 50 ps        +101.4 ps
Hold slack, FF, both modes                  +21.0 ps        >= 20 ps        +20.8 ps
Cell area                                   7,373.8 um2     <= 9,200 um2    8,459.9 um2
Power on the workload, TT                   65.395 mW       <= 80 mW        71.07 mW
Die area                                    38,176.5 um2    <= 45,700 um2   45,699.2 um2
SLVT share of cells                         1.9%            <= 35%          2.7%
Clock insertion, latest at SS; skew         237.6, 53.8 ps  350, 80 ps      229.4, 67.1 ps
Static IR drop, worst rail                  1.34%           <= 2%           1.32%
Hold buffers                                1,442           <= 3,500        1,444
Hold buffers on SRAM inputs                 708             <= 708          667
DRC beyond stock, LVS, router violations    0, pass, 0                      0, pass, 0
==========================================  ==============  ==============  =================

The power and IR figures assume an SRAM power of 10 x 2.0 + 3 x 1.0 = 23
mW. The derivative has 49,833 placed cells (42,674 synthesized), the
bench caught 28 of 30 mutants and 18 of 20 in control logic, and
coverage reached 99.8% of lines and of branches.

8.4 Known limitations
---------------------

The limitations of sections 5.3 and 6.4 that concern the function remain,
with the stop runs as section 7.4 gives them. The derivative adds the
following.

* Mutants 1 and 23 survive. Mutant 1 moves the expiry threshold by one
  cycle, which the specification leaves open at the ports. Mutant 23 is
  equivalent under legal use and survives in the block too.
* The derivative's bench differs from the 1.2 bench by one test,
  ``slot_cycle``, run after the apb test in the apb run, because the
  sign-off command runs at most twelve runs of a bench.
* The SRAM inputs take 667 hold buffers against the 708 of release 1.1,
  with a derated skew of 67.1 ps at SS against the limit of 80 ps. The
  SRAM clock lead trades hold buffers for skew, and a longer lead would
  widen the skew.
* Slot numbers 11 to 15 of a tag are not each injected. Of the slot
  numbers that are discarded, the bench injects 10 alone.
* The power and IR figures rest on the SRAMs' typical-only views and the
  assumed SRAM power, so they are estimates.
* ASAP7 has one set of RC rules, so the slow and the fast corner share
  their wire parasitics.
* Sign-off's DRC deck reads a sample of the die's windows at each run.
* Scan flops are RVT, as in the block, which departs from the plan's LVT
  base flavour.
* The derivative's worst paths by class (``runs/paths/slots10/``, from
  run 43) put the crossbar at +188.2 ps and the gather at +245.3 ps,
  above the plan's projections of +161 and +203 ps. The worst class is
  the port class at +101.4 ps, on ``cmd_ready``.
