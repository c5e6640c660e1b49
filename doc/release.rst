======================================================================
XRE die-failure rebuild engine: releases 1.0 to 3.1
======================================================================

1 Release
=========

Release 1.0 of ``xre`` is the routed and signed-off block at ``SLOTS`` = 8,
with eleven SRAM macros, on ASAP7 at 1.1 GHz. The RTL is the one frozen
for layout, and the outline, pins and reserved M7 tracks are fixed. The
block is signed off by the sign-off command at its release bars, with an
empty pending list. The integration notes give what the top level needs
to place, route and time the block.

Release 1.0 is commit ``74d6ddb``. The RTL in ``rtl/`` is frozen at
commit ``fcf0929``, and the change of release 1.2 to it is
``eco/sweep_stop/rtl.patch`` (section 6).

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

The layout picture ``doc/xre_routed.png`` shows the routed block of
release 1.1, on which the ECO of release 1.2 is made. ``make image`` draws
it from the routed DEF with ``scripts/layout_picture.tcl``, and the
picture in ``doc/`` is a copy. The eleven SRAMs are yellow. The eight
accumulator slots stand in a row of pairs, with the remap table and map
queue at the row's ends, and the host queue is in the south-west corner.
The cell rows are grey as drawn by their M1 rails, the macro halos black
and the clock trunk nets on M6 and M7 green. The grey strip between the
two slots of each pair is their shared channel, and the grey areas above
and below the row are the north and south bands. Signal wiring and the M8
and M9 power mesh are left out.

3 Signed-off figures
====================

The figures of the release build are given in the following table. They
come from the whole sign-off with ``--record`` (run 17 of the run
records) and from the project's own checks that followed it. The release
sign-off, ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
``74d6ddb`` with an empty build folder (run 18), gave SIGNOFF PASS with
31 checks and the figures of run 17, and the project's own checks passed
after it.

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
sign-off of a fresh clone of the release commit, ``87ad3e3``, with an
empty build folder (run 29) gave SIGNOFF PASS with 31 checks at the
release bars, the same figures and passing own checks.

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
and the committed abstract and timing models are theirs. The ECO does not
show at the scale of the block's picture, and ``doc/xre_eco.png`` is a
close-up of its twelve cells and their nets (``make stop-image``). Its
review is section 3 of the design review.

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
  which ``make stop-src`` applies to a copy under ``build/sweep_stop/``.
  The RTL in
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

The make targets of the ECO are given in the following table.

=====================  ==========================================================
Target                 Result
=====================  ==========================================================
``make stop``          the sweep-stop ECO: patched copy, its synthesis, the
                       change on the final 1.1 layout, timing repair, GDS, views
                       and pictures under ``build/sweep_stop/``
``make stop-checks``   the own checks on the ECO layout, the 18 runs on the
                       patched RTL and the ECO netlist, and the four-state run
``make stop-paths``    slack through the ECO's cells at SS and FF on sign-off's
                       parasitics
=====================  ==========================================================

6.3 Signed-off figures
----------------------

The figures of the ECO against release 1.1 are given in the following
table. Both come from the whole sign-off with ``--record`` of commit
``e540cc5`` (run 33 in the run records), which gave SIGNOFF PASS for both
configurations, ``signoff/xre.toml`` for the 1.1 layout and
``signoff/xre_sweep_stop.toml`` for the ECO layout. The release sign-off,
``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of the release
commit ``2fcb987`` with an empty build folder and ``signoff/pending``
empty (run 34), gave SIGNOFF PASS for both at the release bars (30 checks
for the block, 32 for the ECO) with the same figures, and the own checks
passed on both layouts after it. Until the work on release 2.0 began, the
commits after ``2fcb987`` changed only documents and run records.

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

The ECO's figures against the other targets of the specification and of
the block are given in the following table. They come from run 34 and
the own checks on the ECO layout after it, unless the last column names
another source.

==================================================  ==================  ============================  ============================
Target                                              Limit               Measured                      Source
==================================================  ==================  ============================  ============================
Setup slack, SS, ``shift`` (100 MHz)                slack >= 0          +6.34 ns                      sign-off slack
Hold slack, SS and TT, 8 ps uncertainty             slack >= 0          +47.2 ps SS, +29.1 ps TT      sign-off slack
``pclk`` at 200 MHz, 3% setup uncertainty           slack >= 0          met in both modes             sign-off slack
Modes ``func`` and ``shift``                        both timed          both pass at SS, TT, FF       sign-off slack
Port budgets                                        ingress 365 ps,     constrained and met           sign-off sdc, slack
                                                    host request 455
                                                    ps, command 410
                                                    ps, egress 410 ps,
                                                    map update 500 ps,
                                                    APB 2.5 ns
Clock insertion delay, flops and 11 SRAM pins       at most 350 ps      237.6 ps SS, 143.7 ps FF      ``make check-clock-tree``
                                                                        (latest, derated)
Clock skew                                          at most 80 ps       53.8 ps SS derated, 25.0 ps   ``make check-clock-tree``,
                                                                        nominal, sign-off 21.7 ps     sign-off clocks
SLVT share                                          at most 35% of      1.9%                          ``make check-utilization``
                                                    cells
Outline and starting utilization                    3:2 at 50%, die at  core 236.682 x 157.680 um     ``make check-utilization``,
                                                    most 38,300 um2     (aspect 1.501), 50.0%, die    sign-off goals
                                                    (goal)              38,176.5 um2
Pin sides                                           as specified        held                          ``make check-floorplan``
Signal layers M1 to M7, power on M8 and M9          as specified        signals on M2 to M7           sign-off routing
Block segments on reserved M7 tracks                zero                0 on the 933 reserved tracks  ``make check-rules``
Clock trunk below M6 outside pin access             zero                0                             ``make check-rules``
Clock trunks beside reserved M7 tracks              zero (the block's   0                             ``make check-rules``
                                                    own rule)
Padding of clock gates and large cells              every clock gate    7,807 of 7,807                ``make check-rules``
                                                    and every cell
                                                    with six or more
                                                    signal pins
Abstract true of the layout                         every reserved      933 of 933 open, 737 of 737   ``make check-abstract``
                                                    track open, every   pins
                                                    pin and shape
Abstract against release 1.0                        same outline,       735 signal and 2 supply       ``make check-abstract``
                                                    pins, openings      pins, 933 openings
Timing models against the flat block                within 20 ps per    within 12.5 ps SS, 6.3 ps FF  ``make check-models``
                                                    port
Synthesized cells                                                       37,302                        sign-off size
Hold buffers in the final netlist                   at most 3,500       1,442                         ``make check-hold-buffers``
Sweep-stop runs, patched RTL and ECO netlist        every run           18 of 18 on each (12 of 1.1,  ``make sim-stop
                                                                        6 new)                        sim-stop-gates``
No sweep stripe after a STOP until the next START   proved              unbounded proof, failing      ``make formal``
                                                                        copy refuted
Scan shift through all nine chains                  every chain         9 of 9                        ``make check-scan-shift``
==================================================  ==================  ============================  ============================

The IR drop and the SRAM timing rest on the SRAMs' typical-only views and
the assumed macro power, so they are estimates.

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
and ``make`` still rebuilds their layouts exactly. ``rtl/`` and
``eco/sweep_stop/rtl.patch`` are unchanged, and the 1.1 and 1.2 final
DEFs stay byte-equal. The port budgets are unchanged in ps, and the rates
in cycles, so the grade moves about 18% more data per second. The plan of
the grade is section 14 of the floorplan and constraints (Speed Grade at
1.3 GHz), and its review is section 4 of the design review.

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
Layout picture        none                        ``doc/xre_1300_routed.png``
====================  ==========================  ================================

The grade has the floorplan, pins and macro row of the block, and its
picture looks like that of section 2.

7.2 Changes
-----------

The changes of release 2.0 are the following.

* ``flow/settings.tcl`` holds the stage settings of the block, and
  ``flow/grade_1300.tcl`` the grade's, which the same stage scripts read
  after it, so one flow builds both grades. The grade builds under
  ``build/grade_1300`` from the patched copy of the RTL, and
  ``constraints/func_1300.sdc`` times ``clk`` at 769 ps.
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

The make targets of the grade are given in the following table.

===========================  ====================================================
Target                       Result
===========================  ====================================================
``make grade``               the 1.3 GHz grade: patched copy at 0.769 ns,
                             synthesis, layout, GDS, views and picture under
                             ``build/grade_1300/``
``make grade-checks``        the own checks on the grade's layout, the 18 runs at
                             0.769 ns on its RTL copy and on its netlist from
                             three random starts, and the four-state run
``make grade-views-copy``    the grade's timing models and picture rebuilt and
                             copied to ``views/`` and ``doc/``
===========================  ====================================================

7.3 Signed-off figures
----------------------

The grade's figures against release 1.2 are given in the following
table. They come from the whole sign-off of the grade with ``--record``
(run 37 in the run records), in which ``signoff/xre_1300.toml`` gave
SIGNOFF PASS (30 checks) with its four goals met, and the own checks
after it, which passed on its layout. The release sign-off, ``make
signoff SIGNOFF_ARGS=--release`` on a fresh clone of the release commit
``94aa5ad`` with an empty build folder and ``signoff/pending`` empty (run
38), gave SIGNOFF PASS for the grade, the block and the ECO at the
release bars (30 checks for ``xre``, 32 for ``xre_sweep_stop``, 31 for
``xre_1300``) with the figures of runs 34 and 37, and the own checks then
passed on the three layouts. The three layouts were built, signed off and
checked side by side, and the run took 79 minutes. Until the work on
release 3.0 began, the commits after ``94aa5ad`` changed only documents
and run records.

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

The grade's figures against each of its targets are given in the following
table. They come from run 37, the grade's whole sign-off with ``--record``
on the build of ``0699ea9``, and the own checks on its layout after it
(``make grade-checks``), unless the last column names another source. Its
limits are those of the block, with ``clk`` at 769 ps and the SRAM power
scaled to 1.3 GHz.

==================================================  ================  ============================  ============================
Target of the grade                                 Limit or goal     Measured                      Source
==================================================  ================  ============================  ============================
clk setup, SS, 769 ps, 5% OCV, 27 ps uncertainty    slack >= 10 ps    +24.0 ps (func), +6.22 ns     sign-off slack, goals
                                                    (goal)            (shift)
Hold at FF (and SS, TT)                             slack >= 20 ps    +21.0 ps FF, +48.3 ps SS,     sign-off slack, goals
                                                    (goal)            +30.3 ps TT
Cell area                                           at most 7,800     7,373.0 um2                   sign-off goals
                                                    um2 (goal)
Power on the workload, TT                           at most 80 mW     77.37 mW (estimate, typical   sign-off power, goals
                                                    (goal)            SRAM power)
Static IR drop, per rail, SRAMs at 2.4 and 1.2 mW   at most 2%        1.55% worst rail (estimate)   sign-off ir
Port budgets, in ps as at 1.1 GHz                   as specified      constrained and met           sign-off sdc, slack
Clock insertion delay and skew                      350 ps, 80 ps     239.0 ps SS, 143.6 ps FF;     ``make check-clock-tree``,
                                                                      48.3 ps SS derated; sign-off  sign-off clocks
                                                                      12.7 ps
SLVT share                                          at most 35% of    2.5%                          ``make check-utilization``
                                                    cells
Outline, pins, abstract                             as release 1.0    byte-equal abstract,          ``make check-abstract``,
                                                                      comparison passes             sign-off rebuilt
Timing models against the flat block                within 20 ps per  within 15.9 ps SS, 8.1 ps FF  ``make check-models``
                                                    port
Manufacturability rules                             as for 1.1        0 reserved-track segments, 0  ``make check-rules``
                                                                      trunks below M6 or beside
                                                                      reserved tracks, every
                                                                      listed instance padded
Rates at 0.769 ns                                   at most 4,200     4,097, 4,099, 4,099           sign-off bench
                                                    cycles per chunk
Coverage, mutants, faults                           90%, 26 of 30     100% and 100%, 29 of 30 and   sign-off coverage, mutants,
                                                    and 14 of 20,     19 of 20, 4 of 4              faults
                                                    each
Stop runs at 0.769 ns, grade RTL and netlist        every run         18 of 18 on the RTL, 54 of    ``make grade-checks``
                                                                      54 on the netlist from 3
                                                                      random starts
Hold buffers                                        at most 3,500     1,675                         ``make check-hold-buffers``
Scan shift through all nine chains                  every chain       9 of 9                        ``make check-scan-shift``
Placed cells                                        about 50,000      43,731 (36,937 synthesized)   sign-off placement, size
DRC, LVS, router violations                         none beyond       0, pass, 0                    sign-off drc, lvs, routing
                                                    stock
==================================================  ================  ============================  ============================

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
they were, and ``make`` still rebuilds their layouts exactly, with the
1.1, 1.2 and 2.0 final DEFs byte-equal. The plan of the derivative is
section 15 of the floorplan and constraints (Ten-Slot Derivative), and
its review is section 5 of the design review.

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

The pins are given in the integration notes, section 3.2. The layout
picture shows a row of five pairs closed by the remap table at its west
end, and the map queue in the north band under the map update pins.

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
  sign-off and its equivalence proof. CI (``.ci/run``, which calls ``make
  ci``) then runs the sign-off command's lock, design, bench, coverage and
  mutants checks on the block, lock, design and bench on the sweep-stop
  copy, the flow through global placement with its constraint checks, the
  own checks on their bad inputs, equivalence of the placed netlist, early
  sign-off, the floorplan check, the same flow, early sign-off and
  equivalence for the 1.3 GHz grade and for the ten-slot derivative, both
  proofs and the four-state run. It took 10 minutes 26 seconds on
  ``613ebaf`` from a fresh clone with an empty HOME (15 of 15 steps).

The make targets of the derivative are given in the following table.

=============================  ==================================================
Target                         Result
=============================  ==================================================
``make slots10``               the ten-slot derivative: patched copy, synthesis,
                               layout, GDS, views and picture under
                               ``build/slots10/``
``make slots10-checks``        the own checks on the derivative's layout (with
                               at most 708 SRAM-input hold buffers), the 18 runs
                               on its RTL copy and on its netlist from three
                               random starts, and the four-state run
``make slots10-views-copy``    the derivative's abstract, timing models and
                               picture rebuilt and copied to ``views/`` and
                               ``doc/``
=============================  ==================================================

8.3 Goals and Signed-off Figures
--------------------------------

The derivative's goals are given in the following table, with the figures
of release 1.2 and those of the derivative's whole sign-off with
``--record`` (run 43 of the run records) and the own checks on its
layout. In run 43 ``signoff/xre_slots10.toml`` gave SIGNOFF PASS (30
checks) with its five goals met. The release sign-off, ``make signoff
SIGNOFF_ARGS=--release`` on a fresh clone of ``aedad59`` with an empty
build folder and ``signoff/pending`` empty (run 44), gave the same
figures, with SIGNOFF PASS for all four configurations at the release
bars (30 checks for ``xre``, 32 for ``xre_sweep_stop``, 31 for
``xre_1300``, 31 for ``xre_slots10``) and the figures of runs 34, 37 and
43, and the project's own checks then passed on the four layouts. The
four layouts were built, signed off and checked side by side, and the run
took 106 minutes. Until the work on release 1.3 began, the commits after
``aedad59`` changed only documents, run records and the derivative's
worst-path reports. The first commit of that work, ``5579805``, moved the
derivative's outline goal (die area at most 45,700 um2) from its
configuration into its locked limits.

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

The derivative's figures against each of its targets are given in the
following table. They come from run 43, its whole sign-off with
``--record`` on the build of ``be4f7a6``, and the own checks on its
layout (``make slots10-checks``), unless the last column names another
source. Its limits are those of the block at 909 ps, with its own
outline.

==================================================  ================  ============================  ============================
Target of the derivative                            Limit or goal     Measured                      Source
==================================================  ================  ============================  ============================
clk setup, SS, 909 ps, 5% OCV, 27 ps uncertainty    slack >= 50 ps    +101.4 ps (func), +6.36 ns    sign-off slack, goals
                                                    (goal)            (shift)
Hold at FF (and SS, TT)                             slack >= 20 ps    +20.8 ps FF, +52.1 ps SS,     sign-off slack, goals
                                                    (goal)            +32.3 ps TT
Cell area                                           at most 9,200     8,459.9 um2                   sign-off goals
                                                    um2 (goal)
Power on the workload, TT                           at most 80 mW     71.07 mW (estimate, typical   sign-off power, goals
                                                    (goal)            SRAM power)
Die area, 3:2 core at 50% of its own netlist        at most 45,700    45,699.2 um2 (259.038 x       sign-off goals, ``make
                                                    um2 (goal)        172.800 um core), 50.0% at    check-utilization``
                                                                      the start
Static IR drop per rail, its own 52 feeds per net   at most 2%        1.32% worst rail (estimate)   sign-off ir
Port budgets                                        as specified      constrained and met           sign-off sdc, slack
Clock insertion delay and skew                      350 ps at every   229.4 ps SS, 144.9 ps FF;     ``make check-clock-tree``
                                                    flop and all 13   67.1 ps SS derated
                                                    SRAM clock pins,
                                                    80 ps
SLVT share                                          at most 35% of    2.7% of 49,833 cells          ``make check-utilization``
                                                    cells
Hold buffers on SRAM inputs                         at most 708 (the  667                           ``make check-hold-buffers``
                                                    count of 1.1)
Abstract true of layout, reserved M7 tracks open    every track, pin  1,021 of 1,021 open, 737 of   ``make check-abstract``
                                                    and shape         737 pins
Timing models against the flat block                within 20 ps per  within 11.5 ps SS, 5.4 ps FF  ``make check-models``
                                                    port
Hold buffers                                        at most 3,500     1,444                         ``make check-hold-buffers``
Manufacturability rules                             as for 1.1        held                          ``make check-rules``
Floorplan                                           end macros,       held                          ``make check-floorplan``
                                                    bands, ingress
                                                    quarters and pin
                                                    sides as planned
Rates, 10 slots                                     at most 4,200     4,097, 4,099, 4,099           sign-off bench
                                                    cycles per chunk
Coverage, mutants, faults                           90%, 26 of 30     99.8% and 99.8%, 28 of 30     sign-off coverage, mutants,
                                                    and 14 of 20,     and 18 of 20, 4 of 4          faults
                                                    each
Scan shift through all nine chains                  every chain       9 of 9                        ``make check-scan-shift``
Placed cells                                        about 50,000      49,833 (42,674 synthesized)   sign-off placement, size
DRC, LVS, router violations                         none beyond       0, pass, 0                    sign-off drc, lvs, routing
                                                    stock
==================================================  ================  ============================  ============================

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

9 Release 1.3
=============

Release 1.3 of ``xre`` is the spare-cell revision ``xre_spares``, a new
base-layer revision of the block. It builds the function of release 1.2
(the RTL with the sweep-stop patches, applied to a copy) again from
synthesis to GDS with ``clk`` at 909 ps in ``func``, and places 43 islands
of 19 spare cells after global placement, so that the next fix can be a
metal-only ECO on its routed database. The outline, pins and abstract are
those of release 1.0, so the block drops into the same top level in place
of release 1.2, with timing models of its own (integration notes, section
13). Releases 1.1 to 3.0 stay as they were, and ``make`` still rebuilds
their layouts exactly, with the 1.1, 1.2, 2.0 and 3.0 final DEFs
byte-equal. The plan of the revision is section 16 of the floorplan and
constraints (Spare-Cell Revision), and its review is section 6 of the
design review. Section 9.6 gives the release commit and run.

9.1 Views
---------

The revision's views are given in the following table. ``make spares``
builds them under ``build/spares/views``, and sign-off holds the
committed ones equal to the rebuilt ones, the abstract included.

====================  ==========================  ==================================
View                  Corner or mode              Where
====================  ==========================  ==================================
Abstract (LEF)        none                        ``views/xre.lef``, shared
Timing model          SS, 0.63 V, 100 C, func     ``views/xre_spares_slow.lib``
Timing model          FF, func                    ``views/xre_spares_fast.lib``
GDS, netlist, SPEF    none, SS and FF             ``build/spares/views/``
Layout picture        none                        ``doc/xre_spares_routed.png``
====================  ==========================  ==================================

The layout picture is drawn as that of section 2, with the 43 spare-cell
islands added in magenta. They stand in the south and north bands, in the
four shared channels and in the end columns and pockets beside the remap
table and the map queue.

9.2 Changes
-----------

The changes of release 1.3 are the following.

* ``flow/spare_cells.tcl``, sourced by the global placement stage between
  placement and the scan stitch, creates the islands when the setting
  ``spare_islands`` is 1. The block's settings hold 0, and
  ``flow/spares.tcl`` sets 1 and the pins of release 1.0. The islands are
  chosen by a greedy cover of the rows within 28 um and of the port and
  CRC registers within 18 um, placed on free sites and fixed.
* Each island holds two RVT scan flops, an RVT delay cell, two tie cells
  and 15 LVT gates (plan, section 16.3). The gate inputs and the flops' D
  pins are held by the island's tie nets ``spare_<nn>_low`` and
  ``spare_<nn>_high``, the outputs are open, and the logic, ties and tie
  nets are dont_touch. The flops join the scan chains, with their clocks
  on the root nets, and every island within 28 um of a ``pclk`` register
  carries a ``pclk`` flop (7 of 43).
* The revision's routed ECO is followed by a second hold round (stage
  ``eco_hold``), because the ECO's incremental route can move a wire that
  the repair had passed.
* ``signoff/xre_spares.toml`` signs off the revision under its locked
  limits (``signoff/xre_spares.limits.toml``), which hold the rate and
  die goals of the block, with the goals of release 1.1, the four planted
  faults of release 1.2 on its own copy, and its rebuilt views.
* ``scripts/check_spares.tcl`` checks the pool: island contents, the
  distance bounds for each flop domain, ties, chains and clocks, and each
  spare's identity since its creation. Six bad inputs in ``tests/cases``
  each make it fail on its own item. ``scripts/hold_buffers.tcl`` skips
  the spare cells.
* ``flow/eco_metal.tcl`` is the metal-only ECO stage. With
  ``scripts/def_splice.py`` it puts spare inverter pairs in front of loads
  on a routed database and routes the new branches on M2 to M4, holding
  every other wire. ``scripts/spare_cost.tcl`` generates the plan's tables
  of the setup and hold cost of a spare.
* ``make signoff`` builds the five layouts side by side, signs off four
  configurations side by side, as many as the machine's memory holds,
  and then signs off the revision beside the own checks of the five
  layouts.
* CI adds four steps: ``spares_flow`` (the revision's flow through global
  placement with its floorplan and constraint checks), ``spares_pool``
  (the pool check on the legalized placement and on its bad inputs),
  ``spares_early`` (early sign-off) and ``spares_equivalence``. CI now
  has 19 steps. It passed from a fresh clone with an empty HOME on
  ``cd71404``, 19 of 19 steps in 14 min 28 s.

The make targets of the revision are given in the following table.

=============================  ==================================================
Target                         Result
=============================  ==================================================
``make spares``                the spare-cell revision: patched copy, synthesis,
                               layout with the islands, GDS, views and picture
                               under ``build/spares/``
``make spares-checks``         the own checks on the revision's layout (the pool
                               check included, with at most 708 SRAM-input hold
                               buffers), the 18 runs on its RTL copy and on its
                               netlist from three random starts, and the
                               four-state run
``make spares-views-copy``     the revision's timing models and picture rebuilt
                               and copied to ``views/`` and ``doc/``, after the
                               rebuilt abstract is compared with
                               ``views/xre.lef``
``make spares-trial``          the metal-only trial of section 9.4 on the final
                               layout, under ``build/spares/trial/``, with its
                               partial sign-off
``make check-spares``          the pool check on the final layout
``make check-spares-cases``    the pool check on each of its six bad inputs,
                               each of which must fail on its own item
=============================  ==================================================

9.3 Goals and Signed-off Figures
--------------------------------

The revision's goals and limits are given in the following table, with
the figures of release 1.2 and those of the revision's whole sign-off
with ``--record`` on the build of run 48 (run 50 of the run records). In
run 50 ``signoff/xre_spares.toml`` gave SIGNOFF PASS (30 checks) with its
goals met. Run 49, the same sign-off before the revision had a row in
``runs/signoff.csv``, gave the same figures and failed only the record
check.

==========================================  ==============  ==============  =================
Figure                                      1.2             Goal or limit   Run 50
==========================================  ==============  ==============  =================
Setup slack, SS, func                       +111.6 ps       >= 100 ps       +149.5 ps
Setup slack, SS, shift                      +6.34 ns        >= 0            +6.27 ns
Hold slack, FF, both modes                  +21.0 ps        >= 20 ps        +20.2 ps
Hold slack, SS and TT                       +47.2, +29.1    >= 0            +40.3, +29.9 ps
                                            ps
Cell area                                   7,373.8 um2     <= 7,500 um2    7,481.0 um2
Power on the workload, TT                   65.395 mW       <= 66.3 mW      65.832 mW
Die area                                    38,176.5 um2    <= 38,300 um2   38,176.5 um2
Static IR drop, VDD and VSS                 1.31%, 1.34%    <= 2%           1.78%, 1.61%
Clock skew, sign-off, SS                    21.7 ps                         20.4 ps
Synthesized and placed cells                37,302, 43,479  about 50,000    37,302, 44,182
Hold buffers                                1,442           <= 3,500        1,382
Hold buffers on SRAM inputs                 708             <= 708          672
Timed endpoints                             46,224                          46,396
Wire length                                 444,460 um                      442,513 um
DRC beyond stock, LVS, router violations    0, pass, 0                      0, pass, 0
==========================================  ==============  ==============  =================

The power divides into 35.38 mW internal, 10.01 mW switching and 1.44 mW
leakage, and the SRAMs take 40.25 mW of it, assumed figures included. The
worst IR drop lies at the leaf buffer ``clkbuf_leaf_0_clk`` (40.8, 43.5
um). Both rest on the SRAMs' typical-only views and the assumed SRAM
power, so they are estimates. Hold keeps 0.17 ps over its goal on the
ingress path from ``ing1_data[17]`` to
``g_ingress[1].u_ingress.in_data[17]``, which the flow's extraction read
at +21.0 ps. The rates are 4,097, 4,099 and 4,099 cycles per chunk,
coverage is 100% of lines and branches, 29 of 30 and 19 of 20 mutants are
caught, and all four planted faults are caught.

The worst setup path of each class at sign-off is given in the following
table, from ``make paths`` on the build (``runs/paths/spares/``), against
those of release 1.2.

===========  ===========  ===========  ===========================================
Class        Release 1.2  Release 1.3  Worst path of release 1.3
===========  ===========  ===========  ===========================================
Ports        +111.6 ps    +149.5 ps    ``hrq_valid`` to ``u_hostq.ready_q``
Other        +127.9 ps    +163.6 ps
CRC          +132.9 ps    +174.5 ps
Crossbar     +171.4 ps    +177.2 ps
SRAM write   +179.6 ps    +213.4 ps
Gather       +222.6 ps    +227.7 ps
===========  ===========  ===========  ===========================================

The project's own checks on the same layout (``make spares-checks``, run
49 of the run records) are given in the following table against their
limits. The hold buffer counts are those of run 50, after the count was
made to skip the spare cells.

==================================================  ==================  ====================================
Check                                               Limit               Run 49
==================================================  ==================  ====================================
Clock insertion delay, latest, derated              at most 350 ps      243.4 ps SS (SRAMs 237.9 ps), 149.2
                                                                        ps FF
Clock skew, SS, derated and nominal                 at most 80 ps       51.4 ps, 18.9 ps
``pclk`` insertion delay and skew, SS               350 ps, 80 ps       76.2 ps, 14.7 ps
Worst clock slew, SS                                                    68.2 ps
SLVT share                                          at most 35% of      1.8% of 44,182 cells
                                                    cells
Utilization at the start and at the end             50% at the start    50.1%, 53.9%
Outline                                             3:2                 aspect 1.501
Block segments on reserved M7 tracks                zero                0 on the 933 reserved tracks
Clock trunk below M6 outside pin access             zero                0
Clock trunks beside reserved M7 tracks              zero                0
Padding of clock gates and large cells              every clock gate    7,804 of 7,804
                                                    and every cell
                                                    with six or more
                                                    signal pins
Abstract true of the layout                         every reserved      933 of 933 open, 737 pins, 735
                                                    track open, every   signal and 2 supply as in 1.0
                                                    pin and shape
Timing models against the flat block                within 20 ps per    within 14.6 ps SS (APB setup), 7.0
                                                    port                ps FF (host request hold)
Floorplan, scan chains                              as planned          held, 10,857 of 10,857 scan flops on
                                                                        a chain
Scan shift through all nine chains                  every chain         9 of 9
Stop runs on the RTL copy and the netlist           every run           18 of 18, and 54 of 54 from 3 random
                                                                        starts
Four-state run                                      no unknown control  pass
                                                    output
Islands and their contents                          19 cells each       43 islands, 817 cells, 100.94 um2
Row points within 30 um of an island                every point         worst 29.13 um (81,744 points)
Port registers within 20 um of an island            every register      worst 19.28 um (590 registers), at
                                                                        ``g_ingress[1].u_ingress.ready_q``
CRC registers within 20 um of an island             every register      worst 16.55 um (32 registers)
Registers near a spare flop of their clock          30 um, 20 um for    ``clk`` 28.00 um, ``clk`` port and
                                                    port and CRC        CRC 19.28 um, ``pclk`` 28.21 um
Ties                                                every input tied    1,462 inputs tied, 645 outputs open
Spare flops                                         on ``scan_en``,     79 on ``clk``, 7 on ``pclk``
                                                    chains, ungated
                                                    leaves
Identity since creation                             every spare         817 as created, fixed
Hold buffers, all and on SRAM inputs (run 50)       3,500 and 708       1,382 and 672
==================================================  ==================  ====================================

9.4 Metal-only route trial
--------------------------

The metal-only route of the plan (section 16.2) was tried on the routed
database of run 48 (``make spares-trial``, run 51 of the run records).
Two loads each got a pair of spare inverters in front of them. The first
is a pin of a 26-pin net in the shared channel of pair 0, on M2 to M4.
The second is a pin of the crossbar bit ``u_xbar.held_data[418]``, whose
net runs 10.6 um on M5, 15.3 um on M6 and 1.9 um on M7. The stage's own
extraction gave the costs given in the following table, at SS, from the
spares' pins.

======  ====================  ==========  =======  ========  =========  ==========  ==========
Change  Spare                 To its      Cell     Wire      Old        Total at    Path slack
                              load        delay    delay     driver     the load    after
======  ====================  ==========  =======  ========  =========  ==========  ==========
1       ``spare_28_inv_a``    28.2 um     57.4 ps  4.7 ps    +2.1 ps    +128.0 ps   +485.8 ps
1       ``spare_24_inv_a``    32.7 um     59.0 ps  4.5 ps
2       ``spare_15_inv_a``    31.7 um     77.3 ps  4.6 ps    +0.8 ps    +145.6 ps   +362.6 ps
2       ``spare_08_inv_a``    33.2 um     58.0 ps  3.8 ps
======  ====================  ==========  =======  ========  =========  ==========  ==========

Each spare cost 62 to 82 ps of cell and wire delay at 28 to 33 um, where
the plan's table gives 91.3 ps for an INVx1 at 30 um with the old driver
and the register's setup time (section 16.4). At FF the pairs add 63.2
and 71.7 ps at their loads. The change rerouted 10 nets: the two old
nets, four tie nets that each lost one VIA12, and the four new nets. It
used M2 to M4 and VIA12 to VIA34, changed no wire above M4 and needed no
new V4. The router's rule check found no violation before or after.

The trial's sign-off (frozen, equivalence, slack, routing, DRC and LVS)
passed all six checks. The ``[frozen]`` check found no change in the base
layers, clock tree, pins, outline, or M5 to M9 and V5 to V8, with no cell
added, removed, resized or moved. Equivalence proved the changed netlist
equal to the synthesized one with ``scan_en`` at 0. The worst paths do
not pass through the change, and sign-off's worst slack stayed at +149.5
ps setup at SS and +20.2 ps hold at FF.

9.5 Known limitations
---------------------

The limitations of sections 5.3 and 6.4 remain. Release 1.3 adds the
following.

* Hold at FF keeps 0.17 ps over its goal of +20 ps. The worst end is on
  an ingress port path, which sign-off reads 0.8 ps worse than the flow's
  extraction, so a fix near it must be timed by sign-off.
* The pool does not serve a change of the CRC-32C update itself (finding
  R1 of the review) or a new clock-domain crossing (finding R5), and a
  fix on the worst port, CRC or ``other`` end cannot keep +100 ps of
  setup (finding R3). These need a base-layer revision (plan, section
  16.9).
* The distance bounds are measured to the island's box. The cells at the
  row ends (the inverters, the buffer, NOR2 and OR2) lie up to 4.1 um
  beyond the measured point, and XOR2, XNOR2 and AO22 up to 3.0 um, which
  can cost those costly masters up to about 11 ps more than at the
  measured distance (plan, section 16.5).
* M1 to M4 are blocked over the SRAMs, so an island behind a macro is out
  of reach of an M1 to M4 route, though it lies within the Manhattan
  bound. Island 26 lies 28.6 um from channel 0 but behind bank 0.
* The trial's change list names the cells and nets of one build, and must
  be picked again after any rebuild.
* The stage puts only inverter pairs in front of loads, and a new V4 onto
  a passing M5 wire of the branch's net is not implemented.
* When a cut pin lies under its net's own M2 wire, pruning frees only the
  VIA12, and the router can find the new net hemmed in. The stage then
  stops, and another load or spare must be taken.
* The power and the IR drop are estimates on the SRAMs' typical-only
  views and assumed power. The block's drop of 1.78% on VDD leaves 0.22%
  of the 2% limit to the top level, against 0.66% in release 1.2.
* The trial was signed off only in part. The bench, power, IR and the
  other checks were not run on its layout.

9.6 Release commit and run
--------------------------

The release run is ``make signoff SIGNOFF_ARGS=--release`` on a fresh
clone of the release commit, with an empty build folder and
``signoff/pending`` empty. It builds, signs off and checks the
five layouts, and is recorded as runs 52 and 53 of the run records.
Release 1.3 is commit ``4a78d1d``. Its release run (run 53), on a fresh
clone of that commit, gave SIGNOFF PASS for ``xre`` (30 checks),
``xre_sweep_stop`` (32), ``xre_1300`` (31), ``xre_slots10`` (31) and
``xre_spares`` (31) at the release bars, and the own checks passed on the
five layouts, in 121 minutes. The final DEFs of releases 1.1, 1.2, 2.0 and
3.0 were byte-equal to those of release 3.0, and that of 1.3 to the build
of run 48. Run 52, on commit ``83200af``, had run five sign-off runs at
once and lost two of them when the machine ran out of memory. The
commits after ``4a78d1d`` change only documents and run records.

10 Release 1.4
==============

Release 1.4 of ``xre`` is ``xre_stop_status``, a metal-only functional ECO
on the routed database of release 1.3 that adds ``STATUS.STOPPED``
(specification, sections 2.2 and 7.2). The bit tells firmware whether a
sweep that has set ``SWEEP_DONE`` was stopped before its last stripe.
Sixteen spare cells in six islands are put to use: twelve carry the new
register and its read leg, and four delay cells restore hold at FF. No
cell is placed, moved, resized, added or removed, and the new wiring runs
on M2 to M4 with vias up to V3. Every base-layer mask of release 1.3 and
its M5 to M9 are therefore reused. The outline, pins, abstract, clock tree
and scan chains are those of release 1.3, so the block drops into the same
top level in its place, with timing models of its own (integration notes,
section 14). The plan of the ECO is section 17 of the floorplan and
constraints (STOPPED Status ECO), and its review is section 7 of the
design review. Section 10.6 gives the release commit and run.

10.1 Views
----------

The views of release 1.4 are given in the following table. ``make status``
builds them under ``build/stop_status/``, and sign-off holds the committed
ones equal to the rebuilt ones. The abstract is the block's own.

====================  ==========================  ==========================================
View                  Corner or mode              Where
====================  ==========================  ==========================================
Abstract (LEF)        none                        ``views/xre.lef``, shared
Timing model          SS, 0.63 V, 100 C, func     ``views/xre_stop_status_slow.lib``
Timing model          FF, func                    ``views/xre_stop_status_fast.lib``
GDS                   none                        ``build/stop_status/final/xre.gds``
Netlist, SPEF         none, SS and FF             ``build/stop_status/views/``
Close-up picture      none                        ``doc/xre_stop_status_eco.png``
====================  ==========================  ==========================================

The change does not show at the scale of the block's picture. The
close-up shows the used spares and the new wiring. ``make status`` draws
it from the final DEF and the stage's list of used spares, and ``make
status-views-copy`` copies it to ``doc/`` with the timing models.

10.2 Changes
------------

The changes of release 1.4 are the following.

* The RTL and bench changes are ``eco/stop_status/rtl.patch`` and
  ``eco/stop_status/bench.patch``. Make applies them after the patches of
  release 1.2 to a copy under ``build/stop_status/src`` and synthesizes
  the copy, which gives the netlist that equivalence compares against
  (37,177 cells, against 37,313 for the 1.3 copy). ``rtl/`` is unchanged,
  and the ECO starts from the final DEF of release 1.3 as make rebuilds it.
* The metal-only stage of release 1.3 now takes any spare gate.
  ``scripts/eco_points.py`` finds the points of the change
  (``eco/stop_status/points.tsv``) in the 1.3 netlist by register name,
  or by function, which it compares over the whole truth table of a net's
  cone after a filter of 256 random patterns. Copies of a point behind
  buffers and inverter pairs are found too. ``flow/eco_metal.tcl`` reads
  the change list ``eco/stop_status/change.tsv``, chooses the island of
  each group by summed Manhattan distance, makes the connections and
  writes ``plan.tsv`` and ``spares_used.tsv``. ``scripts/def_splice.py``
  prunes the cut pieces. The new nets are routed on M2 to M4 in a scratch
  session that holds every other net as special wiring, and are spliced
  back. The final step adds fill, connects the supplies, counts the rule
  violations against the start and writes ``eco_metal.rpt``. The GDS,
  the views (one session for each corner) and the picture follow.
* A new load joins its net below M5, and a net with no clear join and no
  wire above M4 is routed anew, as are the tie nets of the used islands
  (integration notes, section 14.3). Run 54 of the run records took five
  attempts to reach a clean layout, and each fault that it met is now a
  rule of the stage. The layout is the same at 2, 3 and 4 threads.
* Four delay cells close hold at FF at the input ports (section 10.4).
  The change list may give one island's roles to several groups, and a
  load may be every cell pin on the net of an input port.
* ``signoff/xre_stop_status.toml`` signs off the ECO under its locked
  limits (``signoff/xre_stop_status.limits.toml``) with the goals of
  release 1.3 unchanged, a ``[frozen]`` table against
  ``build/spares/final/xre.def`` (base layers, clock tree, pins, outline,
  and M5 to M9 with V5 to V8), the four planted faults of release 1.2
  and three of the new logic (``status_no_arm``, ``status_plain_set`` and
  ``status_no_clear``), and its rebuilt views.
* ``scripts/abstract_lef.py`` puts the supply pins after the signal pins.
  An abstract written from a database read back from a DEF listed them
  first, so the ECO's abstract differed from ``views/xre.lef`` in run 55.
  The abstracts of the earlier layouts are byte-equal to those before.
* Three own checks are added for a metal-only ECO. The pool check reads
  the stage's list of used spares and exempts those cells from the tie
  checks. The mask check (``scripts/compare_masks.py``) compares the GDS
  with that of release 1.3 layer by layer and fails on a change outside
  M2 to M4 and V1 to V3. The net check (``scripts/compare_nets.py``)
  fails on a net whose pins or wiring changed and which the stage's plan
  does not name. Each is seen to fail on its bad inputs: a list that
  leaves out a used spare or names an unused one, a gate shape moved in a
  cell copy or an M5 stripe moved by 0.1 um, and a plan without its first
  join. ``make status-paths`` tables each new load's setup and hold
  beside the cost of its master at the wire that the ECO added.
* ``make signoff`` builds six layouts. The block with its sweep-stop ECO,
  the grade and the derivative build side by side as before, and release
  1.3 then 1.4 build on cores 12 to 14. It then runs the six sign-off
  configurations one at a time on cores 0 to 7 (``-j 8``), beside the
  own checks of one layout at a time on cores 8 to 14. The schedule
  follows the memory that one sign-off run was measured to take (run 59),
  given in the table below. A run is planned at 34 GB (the grid
  session on the timing peak, with 20% more for the derivative) and a set
  of own checks at 6 GB (an estimate), which leaves 5 GB of the machine's
  47 GB in the worst case and about 18 GB as measured. Several sign-offs
  side by side ran out of memory in run 52 and in a later rerun of 1.3,
  and the run that was killed printed a check's line in place of a
  verdict. The recipe now prints ``<name>: no verdict`` for such a run
  and fails. The whole command is expected to take 2.7 to 3.2 hours.
* CI adds two steps for the ECO's patched copy: ``status_function``
  (the sign-off command's lock, design and bench checks of
  ``signoff/xre_stop_status.toml``) and ``status_stop_runs`` (``make
  status-sim``). CI now has 21 steps. It passed from a fresh clone with
  an empty HOME on ``3d2fe7c``, 21 of 21 steps in 17.8 min, while run 57
  and the own checks loaded the machine. The two new steps took 53 s and
  54 s. The later commits change the cost script, which CI does not run,
  the run records, the views and the documents.

The memory of one sign-off run of the release 1.3 layout (run 59) is
given in the following table.

=================================  ==========  ===========  =====================================
Run                                Time        Peak (RSS)   Note
=================================  ==========  ===========  =====================================
One run, 8 cores                   21.1 min    21.1 GB      at 2:46 in the timing check (run
                                                            6.4 GB, six timer sessions 12.9 GB,
                                                            bench compile about 2 GB); second
                                                            peak 15.6 GB at 4:35 (grid session
                                                            6.8 GB)
One run, 4 cores                   41.2 min    14.0 GB
One run, 4 cores, ``-j 2``         stopped at  12.9 GB
                                   49.8 min
Two 4-core runs side by side       41 min      22.1 GB      for the pair
=================================  ==========  ===========  =====================================

Every measurement run ended SIGNOFF FAIL only on the rebuilt check,
because the views of release 1.3 were not built in its folder, and its
other figures equal those of run 50.

The make targets of the ECO are given in the following table.

=============================  ==================================================
Target                         Result
=============================  ==================================================
``make status``                the STOPPED ECO: patched copy, its synthesis, the
                               points, the change on the final 1.3 layout, GDS,
                               views and pictures under ``build/stop_status/``
``make status-checks``         the own checks on the ECO's layout: rules,
                               floorplan, clock tree, scan shift, utilization,
                               abstract, models, hold buffers, the pool check
                               with the used list, the mask and net checks,
                               each with its bad inputs, the new-path table,
                               the stop runs on the copy's RTL and on its
                               netlist from three random starts, and the
                               four-state run
``make status-sim``            the seven stop runs on the copy's RTL
``make status-paths``          the new-path table of the final layout
``make status-views-copy``     the ECO's timing models and close-up copied to
                               ``views/`` and ``doc/``, after the rebuilt
                               abstract is compared with ``views/xre.lef``
=============================  ==================================================

10.3 Goals and Signed-off Figures
---------------------------------

The goals of release 1.3 stand for release 1.4 unchanged. They are given
in the following table with the figures of release 1.3 (run 50), of the
first whole sign-off of the ECO on the layout of run 54 (run 55), and of
sign-off's slack check on the final layout after hold closure (run 56,
``--only slack``). Run 55 gave SIGNOFF FAIL with 29 checks passed. It
failed the rebuilt check (section 10.2), the hold goal (section 10.4) and
the record check, because the ECO had no row in ``runs/signoff.csv`` yet.
The last column is run 57, the whole sign-off with ``--record`` of the
final layout on cores 0 to 7. It gave SIGNOFF PASS with 31 checks passed
and the goals met (8 of 8). The antenna, levels and record checks did not
apply, the last because ``--record`` writes the row.

==========================================  ==============  ==============  ====================  ==============
Figure                                      1.3, run 50     Goal or limit   Runs 55 and 56        Run 57
==========================================  ==============  ==============  ====================  ==============
Setup slack, SS, func                       +149.5 ps       >= 100 ps       +141.0 ps (55, 56)    +141.0 ps
Hold slack, FF, both modes                  +20.2 ps        >= 20 ps        +19.2 ps (55),        +20.3 ps
                                                                            +20.3 ps (56)
Cell area                                   7,481.0 um2     <= 7,500 um2    7,481 um2 (55)        7,481 um2
Power on the workload, TT                   65.832 mW       <= 66.3 mW      65.833 mW (55)        65.834 mW
Static IR drop, VDD and VSS                 1.78%, 1.61%    <= 2%           ir passes (55)        ir passes
Frozen layers, clock tree, pins, outline    n/a             no change       13 of 13 (55)         13 of 13
Equivalence                                 pass            proved          6 of 6 (55)           6 of 6
Bench and gate-level runs                   pass            every run       16 of 16, 24 of 24    16 of 16, 24
                                                                            (55)                  of 24
Planted faults, four of 1.2 and three new   4 of 4          every fault     7 of 7 (55)           7 of 7
Mutants, all and control                    29 of 30, 19    26 of 30, 14    pass, 2 of 2 items    pass, 2 of 2
                                            of 20           of 20           (55)                  items
Synthesized cells                           37,302                          37,177 (55)           37,177
Timed endpoints                             46,396                          46,398 (55)           46,398
DRC beyond stock, LVS                       0, pass                         pass (77 of 384       pass, pass
                                                                            windows), pass (55)
==========================================  ==============  ==============  ====================  ==============

Release 1.4 keeps the power grid and the placement of release 1.3, so its
IR drop is that of release 1.3, 1.78% on VDD at the leaf buffer
``clkbuf_leaf_0_clk`` and 1.61% on VSS. Its cause was traced in run 58
(integration notes, section 14.4). The power and the IR drop rest on the
SRAMs' typical-only views and the assumed SRAM power, so they are
estimates.

The project's own targets of release 1.4 are given in the following
table, with the figures measured on the stage's layout of run 54 or of
run 56 where they exist. The last column gives the own checks on the
final layout after run 57 (``make status-checks``), which ended with every
item passing.

==================================================  ==================  ===============================  ===============================
Target                                              Limit               Stage layout                     After run 57
==================================================  ==================  ===============================  ===============================
Stop runs on the copy's RTL                         every run           7 of 7                           7 of 7
Stop runs on the netlist from three random starts   every run           21 of 21 on the run 54 netlist   21 of 21 on the run 56 netlist
                                                                        (starts 2, 11 and 23)
Stop runs on the 1.3 netlist (bad input)            must fail           6 of 7 fail                      n/a
Manufacturability rules and padding                 zero, every listed  n/a                              0 segments on reserved tracks,
                                                    instance                                             0 trunk segments below M6, 0
                                                                                                         instances without padding
Clock insertion delay and skew                      350 ps, 80 ps       n/a                              243.4 ps, 51.4 ps derated (SS)
Scan shift through all nine chains                  every chain         n/a                              9 of 9 chains, 10,857 flops
Abstract equal to ``views/xre.lef``, true of the    every track, pin    differed in run 55 (supply pins  equal, pass
layout                                              and shape           first), fixed in section 10.2
Timing models against the flat block                within 20 ps per    n/a                              within 14.6 ps (SS), 7.0 ps
                                                    port                                                 (FF)
Pool check with the list of used spares             every unused spare  passes, both bad lists fail      passes, both bad lists fail
                                                    as in 1.3, every
                                                    used one listed
Mask layers against release 1.3                     M2 to M4 and V1 to  6 of 42 layers changed: M2, V1,  only M2, V1, V2, M3, V3, M4
                                                    V3 only             V2, M3, V3, M4 (run 54)          changed, both bad copies fail
Nets against the stage's plan                       none outside the    18 changed, 11 added, 0          26 changed, 15 added, 0
                                                    plan                removed, 0 outside (run 54)      removed, 0 outside, bad plan
                                                                                                         fails
New paths, setup at SS and hold at FF               >= 100 ps, >= 20    +117.7 ps, +64.6 ps (run 54);    21 new loads, none under a
                                                    ps                  delay cells +150.2 ps, +52.8     goal, worst setup +117.6 ps
                                                                        ps (run 56)
Hold buffers, all and on SRAM inputs                3,500 and 708       n/a                              1,382 and 672
Four-state run                                      no unknown control  n/a                              passes
                                                    output
==================================================  ==================  ===============================  ===============================

The mask check of the run 54 layout found 319 differing polygons on M2
(0.32 um2), 83 on V1, 123 on V2, 443 on M3 (4.06 um2), 171 on V3 and 254
on M4 (3.50 um2). It took 115 to 177 s and about 1.1 GB. The net check
counted 45,401 nets before the change and 45,412 after. The tightest new
path is the old next state of ``u_cdc.read_data_q[3]`` through the new
AO22, at +117.7 ps on the stage's extraction, and the layout as a whole
read +117.7 ps of setup and +20.7 ps of hold in the stage.

10.4 Hold at FF
---------------

Run 55 read +19.2 ps of hold at FF, under the goal of +20 ps, at five
input-port ends that release 1.3 had passed (+20.17 ps in run 50). They
are given in the following table.

==============================  ================================================  =========
Port                            End                                               Run 55
==============================  ================================================  =========
``ing1_data[17]``               ``g_ingress[1].u_ingress.in_data[17]``            +19.2 ps
``ing1_valid``                  ``g_ingress[1].u_ingress.in_valid``               +19.4 ps
``hrq_data[22]``                ``u_hostq.skid_entry[22]``                        +19.5 ps
``ing1_data[45]``               ``g_ingress[1].u_ingress.in_data[45]``            +19.8 ps
``hrq_data[12]``                ``u_hostq.skid_entry[12]``                        +20.3 ps
==============================  ================================================  =========

The port budgets count from the ``clk`` sink nearest the mean clock
arrival. The ECO's wiring added up to 0.2 fF to several clock leaf nets
(``clknet_leaf_6_clk``, ``_9_``, ``_14_`` and ``_17_`` among them), which
moved the mean. The reference pin changed from
``g_ingress[2].u_ingress.queue_data[216]/CLK`` (126.3 ps at FF) to
``g_bank[2].u_bank.xor_word[103]/CLK`` (125.4 ps), so the hold of every
``clk`` input port lost 0.9 ps.

Run 56 closed hold in the stage in two attempts. The first put a delay
cell in front of D at all five ends. The stage measured -15.2 ps of setup
at ``skid_entry[22]``, whose D logic is also on the host port's setup
path through ``hrq_valid`` and whose only free delay cell was island 14's,
85.6 um away. It was rejected. The second keeps the three ingress ends
with the delay cells of islands 01, 08 and 04 in front of D (summed
distances 25.2, 37.2 and 38.3 um), and puts the delay cell of island 09 on
the net of the port ``hrq_data[22]`` (16.1 um), so that every cell load
of the port's net moves behind it. The stage read 150.2 to 194.1 ps of
setup and 52.8 to 79.0 ps of hold through the new cells, and 117.6 ps and
21.1 ps on the whole layout. Sign-off's slack check then read +141.0 ps
of setup and +20.3 ps of hold.

10.5 Known limitations
----------------------

The limitations of sections 5.3, 6.4 and 9.5 remain. Release 1.4 adds the
following.

* Hold at FF keeps 0.3 ps over its goal of +20 ps (+20.3 ps in runs 56
  and 57).
* The IR drop of release 1.3 is carried unchanged, 1.78% on VDD, which
  leaves 0.22% of the 2% limit to the top level. The fix belongs to the
  next base-layer revision (integration notes, section 14.4). Which input
  of the 1.3 build moved the clock tree was not traced.
* The bench's weaknesses are the following. The cycle of finding F3 is
  inferred from the boundary between a taken and a not-taken stripe, only
  0x5 is written in the take cycle, and ``stop_reset`` reads no
  ``STATUS`` before the reset. STOP or START in the cycle in which a sweep
  finishes, a ``clk`` reset during a ``STATUS`` read, a ``pclk`` reset
  during a STOP write, remap entries with bit 3 set while ``STOPPED`` is
  1 and remap reads beyond REMAP[16n] to REMAP[16n+2] are untested. Only
  ``HOST_RATIO`` 0 is run. The planted fault ``status_plain_set`` is
  caught at one STOP offset only.
* Mutants 21 (the watchdog count of ``xre_slots``) and 91 (the bank's
  ``read_valid``) survive, as in release 1.3. Mutant 104, ``sweep_start``
  held at 0 in the ``~sweep_start`` term of ``choose_sweep``, survives too
  and is likely equivalent, because a start needs ``SWEEP_BUSY`` at 0, so
  no sweep is pending in the start's cycle. This is not proved.
* The seven stop runs are judged by the project's own targets, because
  the sign-off command runs the bench runs of release 1.1.
* The pool keeps 801 of its 817 spares. Islands 01, 04, 08 and 09 have
  no delay cell left, and islands 14 and 23 keep 13 cells each
  (integration notes, section 14.3).
* The stage reads its own timing with the router's extraction. It reads
  the new read path into ``read_data_q[3]`` at +117.6 ps, while sign-off
  reads no end of the layout under +141.0 ps. The gap was not traced.
* The metal-only trial of release 1.3 (section 9.4) was not run again
  after its stage was generalized. Its joins may now be taken otherwise,
  since a via pad must be clear of other nets' shapes and a net without a
  clear join is routed anew.
* The ECO's own wiring moves the port budgets' reference register, so a
  later change on this layout can move it again. The next fix should
  expect to close input-port hold again.

10.6 Release commit and run
---------------------------

The release run is ``make signoff SIGNOFF_ARGS=--release`` on a fresh
clone of the release commit, with an empty build folder and
``signoff/pending`` empty. It builds, signs off and checks the six
layouts, and is recorded as run 61 of the run records. Run 60, on
``f1bd009``, ran the own checks of the sweep-stop ECO before that ECO's
sign-off and was stopped.
Release 1.4 is commit ``2994b5b``, and the commits after it change only
documents and run records. Run 61, the release run from a fresh clone of
``2994b5b`` (2 h 29 min), gave SIGNOFF PASS for ``xre`` (30 checks), ``xre_sweep_stop`` (32), ``xre_1300`` (31), ``xre_slots10`` (31), ``xre_spares`` (31) and ``xre_stop_status`` (32) at the release bars, and the own
checks passed on all six layouts. The six final DEFs hash as the earlier
builds.

11 Releases 1.5 and 3.1
=======================

Release 1.5 of ``xre`` and release 3.1 of ``xre_slots10`` mend four
faults seen at the ports, in one change of the RTL that both products
take: ``fixes/rtl.patch``, with the bench runs of ``fixes/bench.patch``.
Make applies them to the copy of each product after its earlier patches:
the block's copy is the release 1.4 function (``CTRL.STOP`` and
``STATUS.STOPPED``), the derivative's the release 3.0 function. The
watchdog change reaches every slot's count and the initialization view
needs a synchronizer with a clear, which the spare pool of release 1.4
does not serve (integration notes, section 14.3), and the derivative has
no spare cells, so each product is laid out anew from its synthesis. The
block keeps the outline, pins, abstract and spare islands of release 1.3
(``signoff/xre_rel15.toml``), and the derivative the outline, pins and
abstract of release 3.0 (``signoff/xre_slots10_rel31.toml``). Each is
signed off at the goals of its last release. ``rtl/``, ``tb/`` and
``model/`` are unchanged.

From these releases on, ``make``, ``make signoff`` and CI build only
these two products. The makefiles, configurations and patches of the
earlier releases and of their ECOs stay in the tree and run at their
release commits (section 11.6).

11.1 Faults and the releases that carry them
--------------------------------------------

The four faults are given in the following table with the releases that
carry them. Every release carries the first three, because their causes
are in the RTL frozen for release 1.0. The fourth needs ``CTRL.STOP``,
which release 1.2 added.

=====================================================  ==================================
Fault                                                  Carried by releases
=====================================================  ==================================
1 The watchdog fails healthy slots whose members wait  1.0, 1.1, 1.2, 2.0, 3.0, 1.3, 1.4
  behind a port that runs behind the schedule
2 ``STATUS.IDLE`` rises before the last record, which  1.0, 1.1, 1.2, 2.0, 3.0, 1.3, 1.4
  takes the ``DEAD_DIE`` written then
3 No ``CLK_RESET`` or ``INIT_DONE`` after a power-up   1.0, 1.1, 1.2, 2.0, 3.0, 1.3, 1.4
  in which ``presetn`` is released late
4 A ``CTRL`` write of ``STOP`` with ``ENABLE`` 0 is     1.2, 3.0, 1.3, 1.4
  seen half applied by the choice in its cycle
=====================================================  ==================================

11.2 Changes
------------

* Watchdog (specification, section 6.3). A slot's count started when it
  entered FILL, and no freeze held while its members waited behind those
  of older stripes at a port that a wait, backpressure, a held command or
  a pausing flash had put behind the turn schedule; at full rate such a
  port never catches up. Now only the slot that holds the oldest stripe
  in FILL counts as before. Every other slot's count also restarts at
  each beat that any port takes, so it runs only while the flash fabric
  returns nothing. The oldest stripe follows from the rotation of
  allocations: a slot with a reservation first, then the first slot
  after the newest allocation. The bound on ``WATCHDOG`` stays the flash
  read latency plus ``SLOTS`` drains of 512 cycles, with the latency now
  defined, and it does not grow with how long a port is held. A variant
  that held the turn schedule while a port waited took the rate with
  four active slots and the dead die in the last group from 4,099 to
  4,375 cycles per chunk and was dropped.
* ``STATUS.IDLE`` (sections 2.3 and 7.2) rose when a slot's last row left
  its SRAM, with up to five rows still in the egress path and the record
  not yet queued. It now waits for the end of the drain, which is the
  record's entry into the map update queue.
* Initialization view (section 7.2). The ``pclk`` domain's synchronizer
  of ``initialized`` had no clear, and the edge detector loaded through
  the ``pclk`` reset, so after a late ``presetn`` the domain left its
  reset seeing initialization done, with no edge for ``INIT_DONE`` and no
  cycle of ``CLK_RESET``. The synchronizer is now ``xre_sync_reset``,
  cleared by the ``pclk`` reset (assertion at once, release on
  ``pclk``), and the edge detector is cleared too. Both bits are set
  after every power-up and after a ``pclk`` reset alone, and a ``clk``
  register access made just after a ``pclk`` reset ends with
  ``apb_pslverr`` (interface description, section 2, gives the edges).
* ``CTRL`` write (sections 2.2 and 7.2). ``STOP`` is decoded in the
  write's cycle, while ``ENABLE`` is a register that takes the written
  value at the edge, so a choice in that cycle saw the new ``STOP`` with
  the old ``ENABLE``. The walker now takes the written ``ENABLE`` in that
  cycle (``choice_enable`` of ``xre_cdc``), forced to 0 in a write that
  starts a sweep, whose own cycle chooses nothing as before.
* Bench: ``fix_watchdog`` (cases A and B at the bound, 4,137 and 4,157 in
  the block, 5,161 and 5,181 in the derivative, case A 599 above it, case
  B with stalls of 24,000 and 100,000 cycles), ``fix_idle`` (egress held
  after 250 to 256 rows), ``fix_init`` (late ``presetn``, ``presetn``
  first, a ``pclk`` reset alone, both resets in mid-run) and ``fix_ctrl``
  (``CTRL`` 0x4 and 0x6 from four cycles before to four after an epoch
  end). Each fails on the copy without the mends and passes with them,
  in both products. ``reset_pclk`` now accepts ``CLK_RESET`` after a
  ``pclk`` reset alone.
* Proof: ``make -C formal ctrl`` proves on the walker and the register
  file together, with every input free, that no stripe starts after a
  ``CTRL`` write with ``ENABLE`` 0 until ``ENABLE`` is set again, and
  that the ``STOP`` property of release 1.2 holds in that composition.
  ``make -C formal ctrl-broken`` gives a counterexample of 14 steps on
  the copy without the mend.
* Flow. The ECO and extraction stages read the constraints after the
  parasitics, so that the port budgets count from the register that
  sign-off chooses; read before, the first layout of 1.5 showed input-port
  hold at +21.0 ps in the flow and +16.0 ps at sign-off. The block lifts
  its SRAM clock pins as the derivative does (``flow/rel15.tcl``), which
  took the SRAM input hold buffers from 970 to 698 (limit 708) and the
  cell area from 7,535.6 to 7,495.4 um2. The spare islands' demand now
  counts the port registers through repeaters, as the pool check does:
  590 registers and 44 islands (836 cells) where it had 563 and 43, and
  one register had ended 20.30 um from its island against 20 um. With
  the islands added, the block's setup repair after the tree and at global
  routing aims at 86 and 80 ps instead of 92 and 84, which keeps the cell
  area under its goal. The derivative takes the pins of release 3.0
  (``flow/rel31.tcl``). With them, a BUFx16f two levels up clocked its
  SRAMs 58 to 72 ps ahead of the latest register, more than the derated
  skew limit allows, and one level up not ahead at all. Its SRAM clock
  buffers therefore step through slower cells (BUFx6f, BUFx8, BUFx4f)
  before they move down a level, with a lead of 54 ps: twelve of the 13
  SRAMs are clocked two levels up, and the SRAM inputs take 462 hold
  buffers against the limit of 708. The block keeps BUFx16f alone and
  its layout. The ECO stage routes again every clock
  trunk net whose wire leaves M6 and M7 outside pin access, and moves the
  nearest buffer 1.08 um aside where the route steps aside again.
* The block's configuration plants eleven faults: the two of release
  1.1, the two of release 1.2, the three of release 1.4 and the four
  mends each left out in turn (``tests/cases/fault_fix_*.patch``), which
  the runs of the mends catch. The derivative's plants eight, those of
  release 1.4 aside.
* Make and CI. ``tools/fixes.mk`` builds both products; ``make signoff``
  rebuilds them side by side and signs them off one at a time beside
  their own checks. CI runs the function checks, the stop and mend runs,
  the flows through global placement with their checks, early sign-off
  and equivalence of both products, and the proofs.

11.3 Goals and Signed-off Figures
---------------------------------

The figures of both products are given in the following table, from the
sign-offs with ``--record`` of the layouts that make builds at the
release commits (runs 79 and 88 of the run records) and the own checks
on them (runs 81 and 87).

===================================  ==================  ==================  ==================
Figure                               Goal                Block 1.5           Derivative 3.1
===================================  ==================  ==================  ==================
Setup slack, SS, ``func``            +100 ps / +50 ps    +129.3 ps           +110.5 ps
Hold slack, FF                       +20 ps              +20.8 ps            +20.1 ps
Cell area                            7,500 / 9,200 um2   7,490.4 um2         8,425.1 um2
Power, workload at TT                66.3 / 80 mW        65.75 mW            70.72 mW
Static IR drop, VDD and VSS          2%                  1.48%, 1.30%        1.02%, 1.42%
Cycles per chunk, 8 slots / 4 slots  4,200               4,097 / 4,099       4,097 / 4,099
Synthesized cells                    about 50,000        37,339              42,617
Hold buffers on SRAM inputs (own)    708                 493                 462
Spare islands, pool check (own)      every point         44, pass            none
Stop, STOPPED and mend runs (own)    every run           11 of 11, 33 of 33  10 of 10, 30 of 30
Planted faults                       every fault         11 of 11            8 of 8
Mutants caught, all and control      26 of 30, 14 of 20  28 of 30, 17 of 20  27 of 30, 17 of 20
===================================  ==================  ==================  ==================

11.4 Known limitations
----------------------

The limitations of sections 5.3, 6.4, 8.4, 9.5 and 10.5 that concern the
function, the bench and the sign-off command remain. Releases 1.5 and 3.1
add the following.

* A member that the flash fabric returns later than the latency of the
  ``WATCHDOG`` bound fails its stripe, as it should, and can fail the
  healthy stripes whose members wait behind it on its port, because the
  engine does not see which stripe a silent port owes. In a review run
  with ``WATCHDOG`` at its least value of 4,137 and port 0 held by the
  flash for 6,000, 10,000 and 20,000 cycles, 0, 2 and 15 further stripes
  failed, against 3, 10 and 18 in release 1.4 (design review, section 8,
  H1). Holds by the engine itself, and pauses within the latency, fail
  none. A fix needs each port to follow the tags of its commands in
  flight, for which the block's area goal leaves no room.
* A lost member of a stripe that is not the oldest in FILL is found only
  once the older stripes have left FILL, plus ``WATCHDOG``, while ports
  keep returning beats; before, it was found ``WATCHDOG`` after the
  stripe's own last beat. In the steady schedule the two times agree, as
  the expiry timing of the ``errors`` run shows, which the mends leave
  unchanged.
* After a ``pclk`` reset alone, ``CLK_RESET`` is set too, and an access to
  a ``clk`` register made just after it ends with ``apb_pslverr``
  (interface description, section 2, gives the edges).
* The derivative's hold slack at FF is 0.1 ps over its goal (+20.078
  ps, run 88). Its tree stage reads a derated skew of 77.5 ps against 80
  ps on its estimates, so a later change may step an SRAM clock buffer
  to another cell; the routed layout reads 61.0 ps (run 87).
* The block is 9.6 um2 under its cell area goal, 0.8 ps over its hold
  goal and 0.55 mW under its power goal, and its derated clock skew at SS
  is 79.8 ps against the limit of 80 ps (run 81).
* The bench of the mends runs its cases at the bound and above it in both
  products, but not case A with five active slots or ``WATCHDOG`` 13,000,
  the 30-stripe sweep, or case B with eight slots and a stall of 120,000
  cycles. ``fix_ctrl`` writes at one epoch end per case with one host
  request waiting, and takes each write to land where it aims, as the
  stop runs do; at the epoch end itself both designs start the due sweep
  stripe, which the specification allows. In ``fix_idle`` the holds after
  250 and 256 rows cannot show the fault, and in ``fix_init`` the
  power-up with ``presetn`` first passes on the copy without the mends.
* The mends' runs are judged by the project's own targets, because the
  sign-off command runs the twelve bench runs of release 1.1; sign-off
  judges them through the planted faults.
* Mutants survive the bench: 11 (the sweep-done synchronizer's first
  flop), 22 (the count's clear when a slot stops counting), 91, 96 and 105
  in the block (run 79), and 12 and 23 (the same two), 25, and 91, 96 and
  104 of the control set in the derivative (run 88). Mutant 25 changes a
  constant of the age order in ``after_newest``,
  which the runs of the mends do not tell apart; no better test was
  written for it, and none of them is proved equivalent.

11.5 Release commit and runs
----------------------------

Release 1.5 is commit ``13428f3``, and release 3.1 is commit
``e3a0dfb``, which builds the block's layout of ``13428f3`` unchanged and
the derivative's with the SRAM clock buffers of section 11.2. The
derivative's timing models in ``views/`` and its picture are those of the
layout of ``e3a0dfb``; its function, pins and abstract equal those of
``13428f3``. The block's verdict is that of ``signoff run`` with
``--record`` on the layout that ``make rel15`` builds at ``13428f3``
(SIGNOFF PASS, 30 checks, run 79), and CI passed on a fresh clone with an
empty HOME (run 80). The derivative's figures are those of the sign-off
with ``--record`` of the layout of ``e3a0dfb`` (run 88), which failed
only the rebuilt check, because the models in ``views/`` were then those
of the earlier layout; with the models copied, that check passed.
The release run, ``make signoff SIGNOFF_ARGS=--release`` on a fresh
clone of ``e3a0dfb`` (run 89), built both layouts with the final DEFs
``51d9c44a...`` and ``aa00c0e1...``, gave SIGNOFF PASS for both products
at the release bars with 30 checks each, and the own checks of both
layouts passed every item, so make ended with status 0. The clone lay
where the sign-off found no locked files to compare, so its lock check
did not apply; run alone on the same files in the project's checkout
(run 90), the lock check passed for both products. CI
passed 15 of 15 steps on a fresh clone of ``e3a0dfb`` with an empty HOME
(run 91). The commits after ``e3a0dfb`` change only documents and run
records.

11.6 Earlier releases
---------------------

The makefiles of the earlier releases and their ECOs are no longer
included by the Makefile: ``tools/eco.mk`` (1.2), ``tools/grade.mk``
(2.0), ``tools/slots10.mk`` (3.0), ``tools/spares.mk`` and
``tools/spares_trial.mk`` (1.3), ``tools/stop_status.mk`` and
``tools/stop_status_sim.mk`` (1.4), with their configurations in
``signoff/`` and patches and change lists in ``eco/``. Each builds and
signs off at the commit of its release in the README's table, where the
sections above give its targets.
