..
   ==========================================================================
   floorplan.rst    Floorplan, constraints and layout targets of xre
   ==========================================================================

XRE Floorplan and Constraints
=============================

The block ``xre`` is laid out as one level on ASAP7. Data enters at the
south edge, is accumulated in a row of eight SRAM pairs across the middle
of the core, and leaves at the north edge. The figures below are derived
from the synthesized netlist at ``SLOTS`` = 8 and checked on the placed
design by ``scripts/check_floorplan.tcl``. Figures that rest on the SRAMs'
typical-only timing views are estimates.

1 Outline
---------

The core is a 3:2 rectangle sized for 50% utilization of cells and SRAMs
in the frozen netlist. The size was derived once, from the synthesized
netlist at ``SLOTS`` = 8, and is fixed in the flow settings, so that the
pins and the reserved M7 tracks stay where the top level plans them. The
derivation is given in the following table.

=====================================  ==================  ================
Quantity                               Rule                Value
=====================================  ==================  ================
SRAM area                              8 x 1,404.48 +      12,650 um2
                                       361.15 + 351.12 +
                                       702.24 um2
Cell area of the synthesized netlist   LEF sizes           6,026 um2
Core area                              (cells + SRAMs)     37,352 um2
                                       / 0.50
Core width                             sqrt(1.5 x area),   236.682 um
                                       in whole sites      (4,383 sites)
Core height                            width / 1.5, in     157.680 um
                                       whole rows          (584 rows)
Die margin                             each side           1.08 um
Die                                    core + margins      238.842 x
                                                           159.840 um
                                                           (38,176.5 um2)
=====================================  ==================  ================

The fixed core holds the netlist's cells and SRAMs at a starting
utilization of 50.0%, which ``make check-utilization`` reports against the
50% target and fails if the netlist moves it by more than one point. The
floorplan script stops if the macro row no longer fits the core.

The placed design holds 7,334 um2 of cells, so utilization rises from 50%
to 53.5% through scan, port buffers and repair. The routed design holds
7,373 um2 (54.1%), with the clock trees and 1,442 hold buffers. It
contains 43,467 cells, taps and fill aside, where the plan estimated about
50,000 (49,683 in release 1.0, with 8,104 hold buffers).

2 Macro Row
-----------

The accumulators stand in one row in pairs. Because every pin of the kit's
SRAMs lies on the west edge of the unmirrored view, the left macro of each
pair is mirrored (MY), so that both pin edges face a shared logic channel.
The backs of neighbouring pairs are one halo apart. The remap table closes
the row at the west end with its pins toward the west edge, and the map
queue closes it at the east end, mirrored, with its pins toward the east
edge. Every macro is placed on the M4 track grid, because the router can
reach the SRAM pins only from their own tracks. This moves a macro by less
than one track from its derived place, and the shared channels are 11.95
and 12.01 um wide. The row width is derived in the following table.

=====================================  ==================  ================
Part                                   Count x width       Width
=====================================  ==================  ================
Pin channels at both ends              2 x 6.0 um          12.00 um
Remap table (fakeram7_256x32)          1 x 8.36 um         8.36 um
Map queue (fakeram_256x64)             1 x 16.72 um        16.72 um
Halos beside the end macros            2 x 2.0 um          4.00 um
Pairs: two accumulators and a channel  4 x 45.44 um        181.76 um
Halos between pairs                    3 x 2.0 um          6.00 um
Row                                                        228.84 um
=====================================  ==================  ================

The row is centred in the 236.68 um core, so each end channel is 9.9 um wide
on the placed design. Where the map queue no longer fits at the east end,
as in the ten-slot derivative, the script keeps the remap table in the row
and places the map queue in the north band (section 15.2).

The row is placed at 55% of the free height from the south edge, because
the south band holds the ingress FIFOs, the crossbar, the bank input
registers, the walker and the command port. The bands are given in the
following table.

=================  ==========  ===============================================
Band               Height      Contents
=================  ==========  ===============================================
South              40.2 um     Ingress, crossbar, bank input, walker, command,
                               host queue (fakeram7_128x64) in the south-west
                               corner with its pins toward the west edge
Macro row          84.0 um     Accumulators, channels, remap table, map queue
North              32.9 um     Gather, CRC, egress, map update
=================  ==========  ===============================================

Every macro has a 2 um halo in which no row is left. M1 to M4 are blocked
over the macros by their own views, so the crossbar and gather buses cross
them on M5 to M7.

3 Channel Density
-----------------

Each shared channel is 12 um wide and 84 um tall. It holds the read-data
register, forwarding multiplexer, XOR, result register, clock gate and hold
buffers of its two banks. The placed cell area inside each channel is given
in the following table.

======  ========
Pair    Density
======  ========
0       34.6%
1       35.5%
2       35.3%
3       36.5%
======  ========

The check fails above 70%, which leaves room for the hold buffers and the
growth through clock tree synthesis and routing.

4 Pins
------

Pins are placed by interface on the edges given in the following table.
South and north pins are on M5, west and east pins on M4.

===================  =======  ================================================
Interface            Edge     Place
===================  =======  ================================================
Ingress port n       South    Under accumulator pair n
Command              South    West of pair 0
``clk``, ``rst_n``   South    Within 2 um of the middle
Egress               North    60 um centred on the middle
Map update           North    East of egress
Host request         West     Lower third, beside the host queue
APB, ``irq``,        West     Upper two thirds
``pclk``,
``presetn``
Scan                 East     Whole edge
===================  =======  ================================================

5 Port Budgets
--------------

Port delays count from the mean clock arrival at the registers, so that
they follow the clock tree once it is built. The budgets by interface,
input and output alike, and the time left inside the block, are given in
the following table.

=================  ========  ======  ====================================
Interface          Budget    Clock   Left inside (period - budget
                                     - setup uncertainty)
=================  ========  ======  ====================================
Ingress            365 ps    clk     517 ps
Host request       455 ps    clk     427 ps
Command            410 ps    clk     472 ps
Egress             410 ps    clk     472 ps
Map update         500 ps    clk     382 ps
APB, ``irq``       2,500 ps  pclk    2,350 ps
Scan chains 0-7    30% of    clk     in ``func`` 609 ps
                   period
Scan chain 8       30% of    pclk    in ``func`` 3,350 ps
                   period
=================  ========  ======  ====================================

Every input is driven by a BUFx4 LVT cell, the output stage of a
neighbouring block. Every output carries 3 fF, about three ASAP7 input
pins and 10 um of wire, and has a 150 ps transition limit so that its
budget holds at the pin. ``rst_n`` and ``presetn`` are asynchronous: each
reaches only its reset synchronizer, and the wire is bounded to one
``clk`` period without a hold check.

6 Clocks and Modes
------------------

The clocks of both modes are given in the following table. ``clk`` and
``pclk`` are asynchronous. Every crossing is bounded to one ``clk``
period with ``set_max_delay -ignore_clock_latency`` and has no hold check.

=======  ===========  ===========  ===================  ===========
Clock    ``func``     ``shift``    Setup uncertainty    Hold
=======  ===========  ===========  ===================  ===========
clk      909 ps       10 ns        27 ps                8 ps
pclk     5 ns         10 ns        3% of the period     8 ps
=======  ===========  ===========  ===================  ===========

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. Cells and nets
carry 5% early and late derates, and the SRAMs 10%.

7 Stage Budgets
---------------

A register-to-register path at 909 ps has 909 - 27 - 30 (setup) - 100
(clock to output) = 752 ps for logic and wire. The stages that the
architecture fixes are budgeted in the following table.

=========================  ===============================  ===========
Stage                      Content                          Budget left
=========================  ===============================  ===========
SRAM read (edge 2 to 3)    240 ps clock to output with      582 ps of
                           derate, wire to the channel      wire
                           register, 30 ps setup
SRAM write (edge 5)        Result register to SRAM pins,    687 ps
                           55 ps SRAM setup
XOR (edge 4)               2-to-1 multiplexer, one XOR2     about 600 ps
CRC-32C update             At most 7 XOR2 levels            about 400 ps
Crossbar, gather           About 200 um, registered at      about 500 ps
                           both ends
``eg_ready`` to enables    Buffer tree to 131 loads         472 ps
=========================  ===============================  ===========

Placed timing at SS, with scan flops, clock gates, derates and
uncertainty and before the clock tree, must be within 5% of the period
(no worse than -45 ps).

8 Clock Tree
------------

Insertion delay at every flop and at the clock pins of all eleven macros
must be at most 350 ps, and skew at most 80 ps. The clock enters at the
middle of the south edge. The tree is built by the tree builder with a
skew bound of 50 ps, from LVT buffers (BUFx4 to BUFx16f, with a BUFx24 at
the root). Its wires are estimated with the M5 resistance, because the
platform's default clock wire value (51 ohm/um) is that of the lowest
layers, and the trunks lie on M6 and M7.

The tree is built with every SRAM clock pin connected. The builder makes
each SRAM a sink of the register tree of its clock, with a leaf buffer of
its own, so no separate macro tree is built and the SRAMs are clocked
within the spread of their neighbouring flops. The stage checks this after
the tree is built and stops if insertion delay or skew, SRAMs included, is
over its limit. The eight bank clock gates are sinks of the root tree, and
each drives a subtree of its own. ``pclk`` has a tree of its own from its
pin on the west edge.

The trunk nets, which drive tree buffers only, are given the clock layer
range M6 to M7, both as the design's clock range and as a
range on each trunk net, because the router otherwise leaves the range
between two trunk pins that stand close together. The leaf nets, which
reach the registers, take the signal layers.

The routed tree is given in the following table, as the project's clock
check measures it on the routed layout with its own extraction, registers
and SRAMs together. Insertion delay is the latest late arrival with the 5%
derate. Skew is given both with the derates (latest late against earliest
early arrival) and without them.

=======  ======  ======  ===============  ==============  ==============
Clock    Corner  Pins    Insertion delay  Skew, derated   Skew, nominal
=======  ======  ======  ===============  ==============  ==============
clk      SS      10,692  237.6 ps         53.8 ps         25.0 ps
pclk     SS      112     66.4 ps          12.9 ps         2.9 ps
clk      FF      10,692  143.7 ps         37.4 ps         18.1 ps
pclk     FF      112     40.7 ps          8.4 ps          2.8 ps
=======  ======  ======  ===============  ==============  ==============

The eleven SRAM clock pins arrive at 211.7 to 223.4 ps at SS without
derates, inside the span of all sinks, 201.4 to 226.3 ps. Sign-off reads a
mean arrival of ``clk`` at the registers, which the port budgets count
from, of 216.0 ps at SS, and a skew of 21.7 ps. The worst slew in the tree
is 67.9 ps at SS.

9 Power Grid
------------

The grid layers are given in the following table. The supply pins of the
block are the M9 straps.

=======  ===============  ===========  ===========  ==========================
Layer    Use              Width        Pitch        Note
=======  ===============  ===========  ===========  ==========================
M1, M2   Rails            0.018 um     0.54 um      Follow the rows
M4       SRAM rails       (macro)      (macro)      Joined from M5
M5       Straps           0.12 um      5.4 um
M6       Straps           0.288 um     5.4 um
M7       Straps           0.032 um     4.096 um     One track wide, in the
                                                    middle of a free group
M8       Mesh             1.8 um       10 um
M9       Mesh, pins       1.8 um       10 um
=======  ===============  ===========  ===========  ==========================

Pitches are those of one net, and the VDD and VSS straps alternate. V6
arrays use a 0.078 um cut pitch and V8 arrays 0.114 um, to keep their
spacing. M9 reads 0.4 ohm a square, so the M8 and M9 straps are close to
the layers' 2 um width limit, at twice the density of a first grid whose
1.6 um straps at a 20 um pitch dropped 4% (run 06 of the run records).

The host queue has a grid of its own over its outline, because it lies in
the south-west corner, below the lowest row of supply feeds. Its M5 and M6
straps are at half the core's pitch (2.7 um), and it has an M7 strap of
each net in alternate free groups (0.512 um pitch for one net), joined to
M6 and M8. No strap lies on a reserved M7 track.

Static IR drop must stay within 2% per rail, with 2.0 mW on each
accumulator SRAM and 1.0 mW on each other SRAM. Sign-off adds the SRAMs'
own Liberty power to these figures, so the SRAMs draw about 40 mW in its
analysis and the drop is an estimate on the safe side.

The drop depends on where the top level feeds the block. Sign-off feeds
the grid at 36 points of each net on the M9 supply pins, on every second
strap of the net (x = 8.08 + 20n um for VDD and 3.08 + 20n um for VSS) and
at three heights (27.7, 80.0 and 132.2 um). These points stand for the top
level's bump or strap connections at a 20 um pitch across the block and
are an assumption of these figures. The south 27 um and the north 27 um of
the block are fed only through the M9 and M8 mesh from the nearest row.

The SRAM current enters the grid through M4 and M5 and reaches M8 only
where an M7 strap of the net crosses an M6 strap close to an M8 strap.
The core's M7 straps are one track wide and 4.1 um apart, so over the host
queue, which draws about 5.8 mA in sign-off's analysis, a few such
crossings carried its whole current. The host queue's own grid added
those crossings. The worst locations before and after the change are given
in the following table, from two sign-off runs of the IR check on the
fixed outline (runs 10 and 11 of the run records).

=====  =========================  ==========================================
Net    Before                     After
=====  =========================  ==========================================
VDD    1.40% (9.8 mV), host       1.42% (9.9 mV), root clock buffer
       queue SRAM (15.4, 11.9)    clkbuf_1_0__f_clk (47.3, 58.6)
VSS    1.79% (12.6 mV), host      1.33% (9.3 mV), leaf clock buffer in the
       queue SRAM (15.4, 11.5)    south band (138.1, 3.8)
=====  =========================  ==========================================

The VDD drop rose by 0.02 points because the change moved the placement
and the clock tree, not because of the grid. In the build of release 1.1
(run 27 of the run records) the worst drop is 1.31% (9.15 mV) on VDD at
the remap table (15.2, 83.8) and 1.34% (9.36 mV) on VSS at a leaf clock
buffer in the south band (4.3, 21.6), below the lowest feed row. A
further cut would need feeds below 27.7 um or denser M7 straps across the
whole south band, which take M7 tracks from the signals that cross it.

10 Manufacturability Rules
--------------------------

The rules are applied by the layout scripts to the design, not to the kit
files. Their implementation is given in the following table.

==============================  ==================================================
Rule                            Implementation
==============================  ==================================================
Every fourth M7 track reserved  A routing blockage of one track width over the
                                full height on tracks 0, 4, 8 and so on of the
                                M7 grid (933 of 3,732); no M7 strap overlaps one
One site of padding beside      Padding of one site left and right on every
clock gates and cells with six  master with six or more signal pins and on every
or more signal pins             clock gate, found from the libraries (180
                                masters) and set before every legalization
Clock above the leaf buffers    Clock layer range M6 to M7 for every clock net
on M6 and M7                    that drives tree buffers only, also set on each
                                such net before both routing steps
No clock trunk beside a         Double spacing on M6 and M7 for every trunk
reserved track (the block's     net, which keeps it off the M7 tracks on either
own rule)                       side of a reserved track, so that a top-level
                                wire on the reserved track never runs at the
                                minimum spacing next to a trunk
==============================  ==================================================

``scripts/check_rules.tcl`` reports the rules from the routed layout
(``make check-rules``) and fails unless every count is zero. It counts the
metal of every net, vias and supply wires included, that overlaps a
reserved M7 track. It finds the trunk nets by tracing the clock network
from the clock pins, and counts their wire below M6 that is not pin access,
that is, wire with a point more than 1 um from every pin of its net. That
reach covers the via stack from an M1 pin to the nearest free M6 track and
a jumper between two pins one row apart. It counts the trunk metal, vias
included, on the M7 tracks one pitch either side of a reserved track. It
takes the instances that need padding from their masters, as the placement
does, and counts those whose left or right neighbour in the row, fill
aside, stands closer than one site. The counts of the routed layout are
given in the following table.

=====================================================  ========
Count                                                  Value
=====================================================  ========
Block segments on reserved M7 tracks                   0
Clock-trunk segments below M6 outside pin access       0
Clock-trunk segments beside reserved M7 tracks         0
Instances without padding (of 7,807 listed)            0
=====================================================  ========

11 Routing
----------

Signals are routed on M2 to M7. The detailed router reaches the cells' M1
pins through vias but lays no M1 wire, because an M1 jog on a cell pin
broke the kit's rule V0.M1.AUX.3 (V0 as wide as the M1 over it) in one
sign-off run (run 11 of the run records). M8 and M9 carry
the grid alone. Global routing takes a quarter of every layer's
capacity off for detailed routing. After global routing the design is
repaired once more for slew, setup at SS and hold at FF, against the routes'
parasitics, with the margins of section 13, and the changed nets are
routed again. The stage stops before detailed routing unless global
routing ends with no overflow and setup is within 5% of the period.
Detailed routing is followed by fill in every row gap (filler cells of all
three Vt flavours, no decap) and by the ECO stage of section 13, which
works on extracted parasitics and fills the row gaps again. The routed
layout is given in the following table.

=====================================  ================================
Figure                                 Value
=====================================  ================================
Global routing usage                   18.7% of the derated capacity
Global routing overflow                0 tracks (4 gcell edges over
                                       the derated capacity)
Wire length                            444,184 um
Vias                                   482,515
Router violations                      0
Cell area, fill aside                  7,373 um2 (54.1% with SRAMs)
=====================================  ================================

The routed database and its DEF are written before extraction. The GDS is
merged by KLayout from the DEF and the cells' layouts, with the block's
own pin shapes copied from the pin datatype to the drawn metal, so that
wires of the next level meet metal at the edge. The kit's SRAM views have
no layout, so each SRAM is an empty cell in the GDS.

12 Scan
-------

Plain flops are swapped for SDFH flops after the floorplan. SDFH has the
same D, CLK and QN pins as DFFHQN, so each register keeps its polarity,
and the chain runs from QN to SI, so that every stage inverts the shifted
data. Both stages of every synchronizer are found from the netlist (the
first reads only registers of the other clock, the second only a first
stage) and stay plain flops. The reset synchronizers use flops with an
asynchronous clear, which have no scan twin.

After global placement the scan flops of each clock are cut into bands of
equal count from north to south, one chain each. A chain enters at the
east edge, runs west through the upper half of its band and back east
through the lower half. The chains are given in the following table.

===========  ======  ===============  =========================
Chains       Clock   Ports            Flops each
===========  ======  ===============  =========================
0 to 7       clk     ``scan_in[i]``   1,334 to 1,335
                     ``scan_out[i]``
8            pclk    ``scan_in[8]``   98
                     ``scan_out[8]``
===========  ======  ===============  =========================

``scan_en`` drives every SE pin and the test enable of every clock gate
through a buffer tree built by the placement repair.

The chains are restitched once the clock tree is built, because a scan
connection between flops on different leaf buffers, or under different
clock gates, can see a later capture edge than launch edge and then needs
hold buffers. Each clock's flops are ordered from its first scan input.
Every step takes the cheapest leaf of the current gate domain, and moves
to another domain only once this one is used up, so that the flops of a
leaf and the leaves of a domain stay together. A step towards a later
clock arrival at FF is priced at 5 um of wire per ps. The order is then cut
into the same nine chains of the same lengths, on the same ports, and
repeaters left driving nothing are removed. The chains before and after
the restitch, summed over all nine, are given in the following table, from
the clock tree stage's report of the release 1.1 build. Before is the
order as stitched after global placement.

====================================  ==========  ==========
Figure                                Before      After
====================================  ==========  ==========
Consecutive flops on different        4,225       305
leaves
Consecutive flops in different gate   883         8
domains
Scan wire (Manhattan length)          39.1 mm     21.3 mm
====================================  ==========  ==========

13 Hold and Repair Margins
--------------------------

Hold at FF is first met at its cause. With LVT scan flops, a scan
connection inside one leaf kept about 20 ps of hold at FF, and half of the
scan connections took a hold buffer in release 1.0. Scan flops are
therefore RVT, whose clock-to-QN is 6 to 7 ps later at FF with the same
footprint. Placement's repair picks RVT for most scan flops once they are
allowed, the clock tree stage swaps the rest, and setup repair returns the
flops of late paths to LVT. The routed design holds 10,451 RVT and 320 LVT
scan flops. LVT stays the base flavour of flops and clock buffers, and
scan flops are the one exception to it, for the reason above.

Hold repair may also use the kit's RVT delay cells, HB1xp67 to HB4xp67,
which give 1.5 to 2 times the delay of a buffer of the same area at FF.
No other repair may use them. The router reaches their pins with no
violation. The hold buffers of the routed design are given in the
following table by what they delay. ``make check-hold-buffers`` fails
above 3,500.

=====================  ========  ========
Class                  1.0       1.1
=====================  ========  ========
SRAM input pins        1,199     708
Scan paths (SI pins)   5,962     294
Port inputs            867       399
Other                  76        41
Total                  8,104     1,442
=====================  ========  ========

The 1,442 buffers of release 1.1 are 937 HB1xp67, 156 HB2xp67, 132
HB3xp67, 192 HB4xp67, 23 BUFx2 and 2 BUFx4 cells.

Each repair aims at the release goals of the sign-off configuration
(setup slack 100 ps at SS, hold slack 20 ps at FF), corrected by the
median difference between its stage's parasitic estimate and sign-off's
extraction, measured by ``make margins`` on the final netlist of release
1.0. Hold repair pads only the ends under its margin and keeps the
stage's setup margin, so that it does not spend setup slack. The margins
are derived in the following table.

=================  ======================  ===================  ========  ======
Stage              Parasitics              Estimate against     Setup     Hold
                                           sign-off (median)    margin    margin
=================  ======================  ===================  ========  ======
Clock tree         Placement estimate      Setup 8 ps           92 ps     21 ps
                                           pessimistic, hold
                                           0.6 ps optimistic
Global routing     Global-route estimate   Setup 16 ps          84 ps     21 ps
                                           pessimistic, hold
                                           0.7 ps optimistic
ECO                Extraction equal to     Up to 0.5 ps of      102 ps    21 ps
                   sign-off's              hold moved by the
                                           incremental route
=================  ======================  ===================  ========  ======

The ECO stage follows detailed routing. It extracts the routed layout with
the kit's rules, which give the same parasitics as sign-off's extraction,
and repairs slew, setup at SS and hold at both corners on the ends inside
its margins. Cells that the repair leaves as they were are locked, so that
only new and resized cells are legalized, and the changed nets are routed
again and extracted once more. In the release 1.1 build it added 167
buffers (88 on SRAM inputs, 69 on scan paths, 10 elsewhere), resized 62
cells and rerouted 458 nets, with no routing violation, in 7 s.

After setup repair at global routing, leakage is recovered on slack. Every
logic cell whose paths all keep more than 250 ps of setup slack at SS goes
one Vt slower (SLVT to LVT, LVT to RVT), 1,300 cells in the release 1.1
build, and the swaps are taken back if the worst setup slack falls. The
timer's own power recovery gave nothing back while it kept the setup
margin, and without a margin it gave back 17 um2 for a setup slack of
11.7 ps, so it is not used.


14 Speed Grade at 1.3 GHz
-------------------------

Release 2.0 is a second speed grade of the block. It implements the
release 1.2 function (the RTL with the sweep-stop patch applied to a copy)
again from synthesis to GDS, with ``clk`` at 769 ps (1.3 GHz) in ``func``
at SS. Outline, macro row, grid, pins, pin order and manufacturability
rules are those of sections 1 to 11, so the abstract equals that of
release 1.0. The port budgets stay in ps (section 5), so every port path
loses the whole 140 ps inside the block. The goals are given in the
following table, with the figures of the release 1.2 sign-off.

===========================  =========================  ================
Goal                         1.3 GHz grade              Release 1.2
===========================  =========================  ================
Setup slack, ``func``, SS    at least +10 ps (aim +25)  +111.6 ps
Hold slack at FF             at least +20 ps            +21.0 ps
Cell area                    at most 7,800 um2          7,373 um2
Power on the workload        at most 80 mW              65.4 mW
SLVT share of cells          at most 35%                1.9%
Insertion delay, skew        at most 350 ps, 80 ps      237.6, 53.8 ps
Static IR drop per rail      at most 2%                 1.34%
Hold buffers                 at most 3,500              1,442
===========================  =========================  ================

14.1 Setup by Path Class
~~~~~~~~~~~~~~~~~~~~~~~~

On the release 1.2 layout only the period changes, so every path loses
exactly 140 ps. The make-up in ``runs/paths/setup_margin.txt`` adds up to
the slack (909 - 35.1 - 455.0 - 2.0 - 251.0 - 27.3 - 27.0 = +111.6 ps on
the port path). The data part of the derate cost, 5/105 of the cell and
wire delay (12.0 of 33.5 ps there), falls with faster cells and is part
of the trial gains. The classes are given in the following table, with
projections that are estimates.

==========  ====================================  ======  ======  ==========  ==========
Class       Worst path                            909 ps  769 ps  Cells, ps   Projected
                                                                  (levels)
==========  ====================================  ======  ======  ==========  ==========
ports       ``hrq_valid`` to ``ready_q``          +111.6  -28.4   251.0 (6)   +85
ports       ``eg_ready`` to ``eg_data_q``         +117.5  -22.5   288.5 (8)   +26 to +45
other       ``cfg_watchdog`` to ``expired``       +127.9  -12.1   640.3 (13)  over +25
CRC         ``in_row`` to ``crc_q``               +132.9  -7.1    629.2 (13)  +69
crossbar    ``select_q`` to ``input_row``         +171.4  +31.4   525.2 (7)   +31
SRAM write  ``result_valid`` to ``wd_in``         +179.6  +39.6   451.5 (6)   +40
gather      ``drain_valid_q`` to ``group_data``   +222.6  +82.6   483.5 (6)   +83
==========  ====================================  ======  ======  ==========  ==========

In sign-off's timing of release 1.2, 87 endpoints fail at 769 ps and 256
lie below the aim: 59 behind ``hrq_valid``, 136 behind ``eg_ready``, 25
behind ``cmd_ready``, 22 CRC state bits, 9 other and 5 ingress ends. The
``other`` path is 12 RVT cells of 13. The timer trial of SLVT on them
gains 220.2 ps, and LVT alone about 150 ps. The CRC trial gains 76.6 ps
from SLVT on 10 cells. Crossbar, SRAM write and gather meet the aim
unchanged.

The shared constraints set the scan budget to 0.3 of the period, 230.7 ps
at 769 ps, below the 0.27 ns that the sign-off configuration asks in
``func`` (design review, G2). Each mode's constraints therefore set it in
ps, 272.7 ps in both ``func`` files, and the scan class keeps +120.5 ps.

14.2 Port Paths
~~~~~~~~~~~~~~~

The port logic stays beside its pins (section 4), where the port wires
are 2.0 ps (``hrq_valid``) and 4.8 ps (``eg_ready``), so the floorplan
does not change. Of the launch-capture offset of 35.1 ps on
``hrq_valid``, about 21.5 ps are the 5% derates on two whole clock paths,
which share no common part on a port path, and the rest is the earlier
clock of ``ready_q`` against the reference register.

The ends behind ``eg_ready`` and ``cmd_ready``, and the 48 ``skid_entry``
enables behind ``hrq_valid``, are mostly enable fan-outs. The
``eg_ready`` trunk carries 86.4 ps of hold delay at SS (its port buffer,
resized to HB1xp67, and ``hold9088``) for a few short branches
(``u_egress.count``, ``eg_valid_q``, ``last_sent``). A trial with SLVT
buffers on the trunk gains 48.2 ps on the enables (+25.7 ps at 769 ps)
and leaves the short branches at +16.5 ps of hold. Hold repair keeps its
stage's setup margin (section 13), so at 769 ps the trunk takes no more
delay than leaves the enables at that margin, and the branches are padded
for the rest. The tree's RVT end cells (117 ps) go LVT or SLVT.

The other ends behind ``hrq_valid`` are counts and the ready flag. Their
setup at SS and their hold at FF run through the same cells: two FAx1 of
the skid count's adder, two gates and ``hold9633`` (34.3 ps at SS) on
``ready_q``. The falling sum of FAx1 takes 106.8 ps at SS, while the
rising edge that sets hold takes 16.1 ps at FF. In timer trials on the
routed release 1.2 database, SLVT on the two FAx1 gains 19.5 ps of setup
and costs 8.8 ps of hold at FF, a ratio of 2.2, and SLVT on all four
logic cells gains 26.3 ps for 10.7 ps (2.5), which leaves -2.1 ps at 769
ps with hold at +19.9 ps (estimates). Both ratios lie below the 2.56 of
the hold buffers, so on the routed 1.2 netlist a faster cell that hold
padding must pay back loses setup overall.

That netlist was mapped for 909 ps, however. The grade is synthesized at
769 ps with the port budgets in its constraints, which maps the port
cones anew, and its repair after the tree sees the propagated offsets.
The 48 ``skid_entry`` enables behind ``hrq_valid``, the 25 ends behind
``cmd_ready`` and the 5 ingress ends, which lay below the aim on the 1.2
layout with no trial of their own, are closed the same way. Only if a
port class still misses after the clock tree, ``push`` would select
between two next values of ``ready_q`` and the counts computed from the
registered state, which is an RTL change and outside the grade. The
first build needed none of it (section 14.9).

The port registers keep the arrival that the tree gives them, within two
bounds (design review, G4). Sign-off's clocks check holds every port
register within 5% of the period of the mean arrival at every corner,
38.5 ps at 769 ps. Most of the 35.1 ps launch-capture offset of
``hrq_valid`` is the 5% derate on two clock paths with no common part
(about 21.5 ps), not an early clock, so the port registers' own spread
in that check is far smaller (design review, R3). Hold on the inputs of
``ready_q``, +30.6 ps at FF against the +20 ps goal, leaves about 10 ps
at FF (17 ps at SS), and none once the cone is at its hold floor. A later
clock thus gains far less than the 80 ps skew limit suggests, and none of
the derate part, so the port class is closed by its cones.

14.3 CRC and Crossbar at 769 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delays of the kit's cells at SS (NLDM tables at 30 ps input slew and
2 fF load, mean of rise and fall, the slower arc of XOR2, no derate) are
given in the following table. SLVT is about 0.8 times LVT, and LVT 0.75
times RVT.

=========  ========  ========  ========
Cell       RVT       LVT       SLVT
=========  ========  ========  ========
INVx1      25.3 ps   19.9 ps   16.4 ps
INVx2      17.9 ps   13.6 ps   10.8 ps
NAND2x1    27.0 ps   20.9 ps   17.0 ps
XOR2x1     43.9 ps   33.0 ps   26.7 ps
=========  ========  ========  ========

The CRC update has 769 - 27 - 29.9 (setup) - 76.0 (clock to output) - 5.0
(wire) - 9.0 (offset less the common-path credit) = 622 ps for cells, 597
ps at the aim. Its 7 XOR2 levels take 196 ps in SLVT x1 with the derate.
The other 6 levels of the 1.1 path are the fan-out buffers of ``in_row``
and the set and enable logic of ``crc_q``. The 13 levels averaged 48.4 ps
(4 RVT, 6 LVT, 3 SLVT), or 46.1 ps in LVT terms, so the cone takes about
600 ps in LVT, at the aim, and about 480 ps in SLVT. The worst CRC bits
are therefore mapped SLVT.

The crossbar path has 769 - 27 - 21.4 - 93.1 - 53.5 (wire) - 17.5 = 557 ps
for cells and uses 525.2 ps in 7 RVT levels, each driving part of the 200
um span. It meets the aim in RVT, and LVT on the same cells, about 130 ps,
stays in reserve.

14.4 Threshold Voltage
~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps logic with LVT, RVT and SLVT cells, flops stay LVT and
scan flops RVT (section 13). SLVT goes to the port cones and the worst
CRC bits, LVT to the ``other`` cones. In 1.1, SLVT on every path within
50 ps of the worst (the ends below +21.6 ps at 769 ps) swapped 782 cells
and took the share from 1.9% to 3.7% (``runs/paths/setup_margin.txt``).
Synthesis at 769 ps maps more cones with fast cells from the start, so
the share is estimated at 6% (2,600 of about 44,000 cells). In sign-off's power analysis an SLVT cell
leaks 25.4 nW at TT against 0.14 nW for RVT, so this costs 0.05 mW and
the 35% limit would cost 0.39 mW. Hold, not leakage, bounds the share.

14.5 Repair Margins
~~~~~~~~~~~~~~~~~~~

The aim of +25 ps is the goal plus 15 ps, about the 99th percentile of the
global-route estimate's optimism on near-critical ends over all classes
(+8.1 ps, ``runs/paths/margins.txt``), so an end that the ECO cannot reach
still meets the goal. At the SRAM inputs the tail is 16.2 ps, so the aim
does not cover that class alone (design review, R4). The SRAM write class
projects to +40 ps and is read in the grade's paths. The margins are
derived as in section 13, from the median errors of the 1.1 netlist on
ends within 300 ps at sign-off, and are given in the following table.

==============  ==========================  ========  ========  ======
Stage           Estimate against sign-off   Setup     Setup     Hold
                (median)                    aim       margin    margin
==============  ==========================  ========  ========  ======
Placement       Ideal clocks                n/a       10 ps     n/a
Clock tree      Setup 6.8 ps pessimistic,   +25 ps    18 ps     21 ps
                hold 0.6 ps optimistic
Global routing  Setup 16.6 ps pessimistic,  +25 ps    8 ps      21 ps
                hold 0.9 ps optimistic
ECO             Equal, plus the reroute     +25 ps    27 ps     21 ps
==============  ==========================  ========  ========  ======

Placement times with ideal clocks. A port path then gains its whole
launch-capture offset, and a register path the offset less its
common-path credit: 35.1 ps on the ports, 13.6 ps on ``other`` and 9.0 ps
on the CRC in release 1.2. At 769 ps these classes read +6.7, +1.5 and
+1.9 ps at placement against -28.4, -12.1 and -7.1 ps routed (design
review, G3). Placement slack is therefore no measure of the grade. The
gate of section 7 (-38.5 ps at 769 ps) and every trial are judged after
the clock tree or at global routing, with the propagated clock, and a
figure taken at placement adds each class's offset as a margin.

14.6 Clock Tree and Hold
~~~~~~~~~~~~~~~~~~~~~~~~

The tree of section 8 does not depend on the period and is built as in
1.1, where it gave 237.6 ps of insertion delay and 53.8 ps of derated skew
at SS against 350 and 80 ps. Its mean arrival is 216.0 ps at SS and 131.4
ps at FF (ratio 1.64), and it is kept no deeper, because the derate part
of the port offset grows with it.

Faster cells shorten min paths at FF as well. The hold buffers of release
1.2 and those expected in the grade are given in the following table.

===================  ======  ==============  =================================
Class                1.2     Grade (est.)    Cause in the grade
===================  ======  ==============  =================================
SRAM input pins      708     about 700       50 ps SRAM hold, same tree
Scan paths (SI)      294     about 200       Chain 8 without its 96
Port inputs          399     400 to 500      Faster port cones, branch padding
Other                41      50 to 150       SLVT on ``other`` and CRC cones
Total                1,442   1,350 to 1,550  Limit 3,500
===================  ======  ==============  =================================

Chain 8 (98 ``pclk`` flops) took 96 buffers because setup repair made the
APB registers LVT SDFHx4 in a 200 MHz domain. The layout leaves
``scan_en`` free in ``func``, so that its tree is repaired for slew and
the SI paths for hold, and its paths into the ``pclk`` SE pins then fall
under the one-period crossing bound after the 272.7 ps scan budget. At
the clock tree stage of release 1.2 they read +115.1 ps through 13 SLVT
cells (``cts_setup_slow.rpt``), which is -25 ps at 769 ps. ``scan_en`` is
held at 0 in ``func`` and timed at 10 ns in ``shift``, so the grade's
layout constraints exclude setup from ``scan_en`` in ``func``, with that
reason, and the APB registers stay RVT SDFHx1.

14.7 Power and IR Drop
~~~~~~~~~~~~~~~~~~~~~~

The workload takes the same cycles at either clock, so the activity per
cycle does not change and dynamic power scales by 909 / 769 = 1.182. The
scaled breakdown of the release 1.2 sign-off is given in the following
table. As in sign-off, the SRAMs add the limits to their Liberty power.

======================  ===========  =====================  ===========
Part                    Release 1.2  Rule                   1.3 GHz
                                                            (estimate)
======================  ===========  =====================  ===========
Cells, dynamic          25.10 mW     x 1.182                29.67 mW
Cells, leakage          0.03 mW      SLVT at 6%             0.08 mW
SRAMs, Liberty dynamic  19.84 mW     x 1.182                23.45 mW
SRAMs, Liberty leakage  1.42 mW      unchanged              1.42 mW
SRAMs, limits           19.00 mW     8 x 2.4 + 3 x 1.2 mW   22.80 mW
Total                   65.39 mW                            77.42 mW
======================  ===========  =====================  ===========

The estimate is 2.6 mW under the goal, 8.7% of the cells' dynamic power.
The growth that the area goal allows (+5.8%) would give 79.1 mW.

The grid and its 36 feed points per net are those of section 9, so the
static drop scales with the block's current, 1.184 times that of the
release 1.1 layout (run 27), which release 1.2 keeps. VDD goes from 1.31% (9.15 mV, at the remap table) to about
1.55% (10.8 mV), and VSS from 1.34% (9.36 mV, at a leaf clock buffer in
the south band) to about 1.58% (11.1 mV). With 5.8% more cell area the
drops are 1.58% and 1.62%, still 0.4 points under the 2% limit.

14.8 Build and Sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The grade builds under ``build/grade_1300`` with the block's stage
scripts, which read ``flow/grade_1300.tcl`` after ``flow/settings.tcl``
for the margins of section 14.5. Its ``constraints/func_1300.sdc`` sets
769 ps and sources ``constraints/xre.sdc``, its ``design.json`` gives
``clk`` at 0.769 ns, and its sign-off configuration is
``signoff/xre_1300.toml``. It has its own timing models
(``views/xre_1300_slow.lib``, ``views/xre_1300_fast.lib``) and shares the
abstract ``views/xre.lef``.

The ``[[mode]]`` entries stood in the block file that every configuration
includes, with ``func`` at 909 ps. An included entry cannot be overridden,
so the grade would have been timed at 909 ps (design review, G1). The
modes therefore stand in each configuration, the grade's ``func`` mode
reads its own constraints, and the flow's constraint checks take the
grade's SDC. The results of 1.1 and 1.2 do not change.

The grade's bench and gate-level runs take ``clk`` from its
``design.json``, so the 6.5 to 1 clock ratio is simulated and the
workload's activity is that of the grade (design review, G6). At 769 ps,
24 ``clk`` cycles are 18.5 ns, short of 4 ``pclk`` cycles (20 ns). The
specification therefore states the reset minimum in edges, ``rst_n`` low
over 25 rising ``clk`` edges and 4 rising ``pclk`` edges, which holds at
both grades and which the testbench holds exactly (specification,
section 3.2, and design review, R1).

The pin placer places pins by the netlist's connections, so a new
netlist moves them. The grade therefore places every signal pin where
the release 1.0 abstract has it (``pin_abstract`` in its settings), and
its abstract equals release 1.0's (design review, P1).

A release run passes only with nothing open. While the grade has a row in
``signoff/pending``, the release run covers ``xre`` and ``xre_sweep_stop``
at ``--release``, and the grade's own run ends in SIGNOFF OPEN with only
its listed rows open, as the README states (design review, G5).

14.9 Results of the First Builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade met its goals in its first build with the margins of section
14.5, and in the rebuild with the pins of release 1.0 (runs 35 to 37 of
the run records). The plan's projections and the signed-off grade (run 37)
are given in the following table.

===========================  ===================  ===================
Figure                       Plan (estimate)      Grade, sign-off
===========================  ===================  ===================
Worst setup, ports           +26 to +85 ps        +24.0 ps
Worst setup, CRC             +69 ps               +35.0 ps
Worst setup, other           over +25 ps          +51.3 ps
Worst setup, SRAM write      +40 ps               +69.2 ps
Hold at FF                   at least +20 ps      +21.0 ps
SLVT share                   about 6%             2.5%
Power on the workload        77.4 mW              77.37 mW
Static IR drop, worst rail   about 1.58%          1.55%
Hold buffers                 1,350 to 1,550       1,675
===========================  ===================  ===================

The port ends met without the restructured ``push`` of section 14.2, so
no RTL change was needed. Of the hold buffers, the SRAM inputs took 922
and the ``pclk`` chain's scan inputs 2, against 708 and 90 in release
1.1.


15 Ten-Slot Derivative
----------------------

Release 3.0 is the derivative ``xre_slots10``, the release 1.2 function
built with ``SLOTS`` = 10 and 13 SRAMs. It runs at 909 ps (1.1 GHz) in
``func`` at SS under the block's limits, and keeps the block's port list,
edges, grid layers and manufacturability rules in an outline of its own.
It is built under ``build/slots10`` from a copy of the RTL with the
sweep-stop patch and ``flow/slots10.patch``, by the block's stage scripts,
which read ``flow/slots10.tcl`` after ``flow/settings.tcl``, and signed off
by ``signoff/xre_slots10.toml``. Releases 1.1, 1.2 and 2.0 do not change.
The goals are given in the following table, with the figures of the
release 1.2 sign-off.

=================================  ========================  ==============
Goal                               Derivative                Release 1.2
=================================  ========================  ==============
Setup slack, ``func``, SS          at least +50 ps           +111.6 ps
Hold slack at FF                   at least +20 ps           +21.0 ps
Cell area                          at most 9,200 um2         7,373 um2
Power on the workload              at most 80 mW             65.4 mW
Die area                           at most 45,700 um2        38,176.5 um2
Utilization at the start           50%, within one point     50.0%
Insertion delay, skew              at most 350 ps, 80 ps     237.6, 53.8 ps
SLVT share of cells                at most 35%               1.9%
Static IR drop per rail            at most 2%                1.34%
Hold buffers                       at most 3,500             1,442
Hold buffers on SRAM inputs        at most 708               708
=================================  ========================  ==============

The block grew 1.22 times in cell area from synthesis to the routed
layout, which puts the derivative at about 8,450 um2 (estimate).

15.1 Outline
~~~~~~~~~~~~

The core is sized by the rule of section 1 from the derivative's own
netlist. Synthesis of the derivative's copy gives 42,687 instances, 42,674
cells and 13 SRAMs, with 12,258 registers, and its layout estimate misses the clock by 39 ps on the
path from the reset synchronizer to ``map_valid``. The trials of section
15.5 keep positive setup after repair. The derivation is given in the
following table.

==========================  ==============================================  ================================
Quantity                    Rule                                            Value
==========================  ==============================================  ================================
SRAM area                   10 x 1,404.48 + 361.15 + 351.12 + 702.24 um2    15,459.3 um2
Cell area                   LEF sizes                                       6,908.7 um2
Core area                   (cells + SRAMs) / 0.50                          44,736 um2
Core width                  sqrt(1.5 x area), in whole 0.054 um sites       259.038 um (4,797 sites)
Core height                 width / 1.5, in whole 0.27 um rows              172.800 um (640 rows)
Die                         core and a margin of 1.08 um on each side       261.198 x 174.960 um (45,699.2 um2)
==========================  ==============================================  ================================

The size is fixed in ``flow/slots10.tcl`` once derived, so the pins and
reserved tracks do not follow a later netlist, and the die-area goal is
the derived die rounded up.

15.2 Macro Row
~~~~~~~~~~~~~~

The accumulators stand in five mirrored pairs with a halo between
neighbouring pairs, as in section 2. The remap table closes the row at the
west end behind a 6 um pin channel, because its reader, the walker, is in
the west of the south band. The row width is derived in the following
table.

=====================================  ==================  ================
Part                                   Count x width       Width
=====================================  ==================  ================
Pin channel at the west end            1 x 6.0 um          6.00 um
Remap table (fakeram7_256x32)          1 x 8.36 um         8.36 um
Halo beside the remap table            1 x 2.0 um          2.00 um
Pairs: two accumulators and a channel  5 x 45.44 um        227.20 um
Halos between pairs                    4 x 2.0 um          8.00 um
Row                                                        251.56 um
=====================================  ==================  ================

The row is centred in the 259.04 um core, about 3.7 um from each end.
Closed at the east end by a halo, the map queue and a pin channel, it
would be 276.28 um. The map queue is therefore placed in the north band,
flush with the north edge and unmirrored, with its pins facing west
toward the map update logic. Its centre is 45 um east of the middle of
the north edge, under the middle of the map update pins (30 to 60 um
east of the middle), and its other neighbour, the egress, is also in the
north band.

Every macro is placed on the M4 track grid as in section 2. In the first
floorplan this put the backs of two pairs 1.96 um apart, inside the halo,
so the floorplan script steps a pair one site east whenever its back comes
closer than a halo to the pair before it.

15.3 Bands
~~~~~~~~~~

The north band holds the map queue with one halo above the row and one
below the queue, and the south band takes the rest of the height. The
bands are given in the following table, derived and as placed after
snapping.

=========  ==============================  ========  ====================================================
Band       Derived height                  Placed    Contents
=========  ==============================  ========  ====================================================
South      172.8 - 84.0 - 46.0 = 42.8 um   42.94 um  Ingress FIFOs, 4-to-10 crossbar, bank input
                                                     registers, walker, command port, host queue
                                                     in the south-west corner
Macro row  84.0 um                         84.0 um   Accumulators, remap table
North      42.0 + 2 x 2.0 = 46.0 um        45.86 um  Gather, CRC, egress, map update logic, map queue
=========  ==============================  ========  ====================================================

The south band is 2.6 um taller than the block's 40.2 um, for a crossbar
of ten outputs instead of eight. Above eight slots the floorplan script
formerly placed both end macros in the corners of the north band, with a
south band of 40% of the free height (35.5 um here). It now decides from
the macro sizes, closing the row where both end macros fit and otherwise
moving the map queue alone into the north band, and
``scripts/check_floorplan.tcl`` holds the end macros, band heights,
ingress quarters and pin sides of both arrangements. The former rule
contradicted this plan (Design Review, section 5, finding D3).

15.4 Pins
~~~~~~~~~

The port list, the edges and the pin layers are those of section 4. The
derivative has no earlier abstract to follow, so the pin placer places
the pins in the regions given in the following table (x from the west
end of the core).

======================================  =======  ================================================
Interface                               Edge     Place
======================================  =======  ================================================
Ingress port n                          South    A pair's width centred on the middle of quarter
                                                 n of the bank row (49.5, 108.3, 167.1, 225.9 um),
                                                 kept 4 um clear of the clock window (port 1 ends
                                                 at 123.5 um)
Command                                 South    West of the first pair
``clk``, ``rst_n``                      South    Within 2 um of the middle (129.5 um)
Egress                                  North    60 um centred on the middle
Map update                              North    30 to 60 um east of the middle, over the queue
Host request                            West     Lower third, beside the host queue
APB, ``irq``, ``pclk``, ``presetn``     West     Upper two thirds
Scan                                    East     Whole edge
======================================  =======  ================================================

The placed pins are listed in the integration notes, section 3.

15.5 Setup by Path Class
~~~~~~~~~~~~~~~~~~~~~~~~

The port paths and budgets are those of the block. The classes that grow
with the slots are given in the following table, with their worst slack
in release 1.1 and projections that are estimates.

==========  =============  ==================================================  =========
Class       Release 1.1    Change                                              Projected
==========  =============  ==================================================  =========
Crossbar    +171.4 ps      Spans about 35 um longer, about 10 ps               +161 ps
Gather      +222.6 ps      A fifth group, one more 2-to-1 level, about 20 ps   +203 ps
==========  =============  ==================================================  =========

Two trial runs of the derivative were taken through the clock tree and
global routing. In trial A the SRAM clock pins are sinks of the register
tree as in the block, and in trial B each has a buffer of its own two
levels up the tree (section 15.8). The worst setup slack at SS was +117.1
ps in trial A and +91.0 ps in trial B, estimates of the stages' own
timing, against the goal of +50 ps at sign-off.

15.6 Clock Tree
~~~~~~~~~~~~~~~

The tree is built as in section 8, from the middle of the south edge, with
trunks on M6 and M7 off the reserved tracks. The ten bank clock gates are
sinks of the root tree, and the 13 SRAM clock pins are clocked from the
register tree. The die is about 9% wider and taller than the block's,
whose insertion delay is 237.6 ps. The late arrivals of the trials after
the tree, estimates at SS, are given in the following table.

=====================  =====================  ==================  ======
Figure                 Trial A                Trial B             Limit
=====================  =====================  ==================  ======
Registers              243.5 to 258.8 ps      243.5 to 265.2 ps
SRAM clock pins        within that span       206.7 to 251.3 ps
Insertion delay        258.8 ps               265.2 ps            350 ps
Skew, SRAMs included   15.4 ps                58.5 ps             80 ps
=====================  =====================  ==================  ======

The routed clock check of section 8 takes the latest late arrival against
the earliest early one, with the derates. Trial B read 87.3 ps that way
when routed, over the 80 ps limit (Design Review, section 5, finding R1),
though its late arrivals alone spanned 58.5 ps. The tree stage now stops
on the derated skew, 1.05 times the latest less 0.95 times the earliest
arrival, and each SRAM is kept within ``sram_clock_lead`` of the latest
register (section 15.8).

15.7 Scan
~~~~~~~~~

The 12,236 scan flops are stitched and restitched as in section 12. The
chains are given in the following table.

===========  ======  ================================  ==============
Chains       Clock   Ports                             Flops each
===========  ======  ================================  ==============
0 to 7       clk     ``scan_in[i]``, ``scan_out[i]``   1,517 to 1,518
8            pclk    ``scan_in[8]``, ``scan_out[8]``   98
===========  ======  ================================  ==============

15.8 Hold at the SRAM Inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM write-data hold buffers, 708 in release 1.1 and 922 in release
2.0, are taken at their cause. Each SRAM asks 50 ps of hold on every
input, and its write data comes from flops on the same leaves through
short cones. Before repair most SRAM inputs of trial A held 0 to 40 ps of
hold at FF, and about 900 were under the 21 ps hold margin of repair.

Each SRAM clock pin therefore gets a buffer of its own beside the pin, fed
from the clock net up to two buffer levels above the pin and never above a
clock gate, so the SRAM is clocked earlier than its flops. Moving the pin
itself onto the upper net was tried first and slowed that net's other
branches by up to 60 ps. A buffer moves down a level while its SRAM would
be clocked more than ``sram_clock_lead`` ahead of the latest register,
which holds the derated skew of section 15.6. Both settings are 0 in the
block's settings, so releases 1.1, 1.2 and 2.0 are built as before. In
``flow/slots10.tcl`` the depth is 2 and the lead 58 ps. A lead of 65 ps
read 84.7 ps of derated skew at the tree stage, and leads of 42 and 50 ps
left 849 and 908 SRAM-input hold buffers. The hold figures of the trials
and of the final layout are given in the following table.

=================================================  ==========  ==========  ==========
Figure                                             Trial A     Trial B     Final
=================================================  ==========  ==========  ==========
SRAM inputs under the hold margin after the tree   about 900   about 190
SRAM-input hold buffers at global routing          944         232
SRAM-input hold buffers, final                                             667
Hold buffers in all, final                                                 1,444
Derated skew at SS, routed                                     87.3 ps     67.1 ps
=================================================  ==========  ==========  ==========

The derivative's own goal is at most 708 SRAM-input hold buffers, the
figure of release 1.1, which ``make signoff`` checks on the final layout.
The cost is setup on the SRAM write class, whose capture edge moves
earlier with the SRAM clock, and the skew of section 15.6.

15.9 Power Grid and IR Drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the layers, widths and pitches of section 9. The supply
feeds are derived for the derivative's die by the block's rule, on every
second M9 pin of each net, 20 um apart along the net, with rows 27.7 um
from the south and north die edges. Three rows over the 119.6 um between
those would be 59.8 um apart, more than the block's 52 um, so there are
four rows 39.9 um apart. The feeds are given in the following table.

=====  ==========================  ===================================  =====
Net    Columns (x)                 Rows (y)                             Feeds
=====  ==========================  ===================================  =====
VDD    13, 8.08 to 248.08 um       4, at 27.7, 67.6, 107.5, 147.3 um    52
VSS    13, 3.08 to 243.08 um       4, at 27.7, 67.6, 107.5, 147.3 um    52
=====  ==========================  ===================================  =====

The feeds stand in ``signoff/xre_slots10.toml``, and the rows also in
``flow/slots10.tcl`` for the grid. The block's 36 feeds per net, which
stop about 33 um short of the derivative's east edge and 43 um short of
its north edge, moved unchanged from the shared block configuration into
each of the three earlier configurations (Design Review, section 5,
finding D1).

Every SRAM that reaches outside the span of the feed rows gets the host
queue's denser grid of section 9, chosen by position, because the map
queue at the north edge repeats the host queue's case further out (Design
Review, section 5, finding D2). In the derivative these are the host
queue and the map queue, and in the block the host queue alone.

The SRAM allowance is 10 x 2.0 + 3 x 1.0 = 23 mW. The workload's power is
expected at about 74 mW, release 1.2's 65.4 mW with 4 mW more of SRAM
allowance and the cells' growth. The SRAMs' access power follows the rate
that the four ports set, not the slot count. Static IR drop is judged
by sign-off's IR check with the derivative's feeds, against the limit of
2% per rail, and is not scaled from the block.


16 Spare-Cell Revision
----------------------

Release 1.3 is a new base-layer revision of the block. It builds the
release 1.2 function (the RTL with the sweep-stop patches applied to a
copy) again from synthesis to GDS at 909 ps with the block's stage
scripts, and places islands of spare cells after global placement. The
outline, pins and abstract are those of release 1.0, and the macro row,
bands, supply feeds, grid and clock structure those of release 1.1
(sections 1 to 11). The next release is planned as a metal-only ECO on
the routed 1.3 database, which takes its new logic from the islands.

The revision is built under ``build/spares``, where the stage scripts
read ``flow/spares.tcl`` after ``flow/settings.tcl``, and it is signed off
by ``signoff/xre_spares.toml`` under its locked limits
(``signoff/xre_spares.limits.toml``).
``flow/spare_cells.tcl``, sourced from the global placement stage, creates
the islands when the setting ``spare_islands`` is 1. The block's settings
hold 0, so releases 1.1 to 3.0 are built as before. The cell area goal is
at most 7,500 um2, against 7,373.8 um2 in release 1.2. The figures of the
build in this section are those of run 48 of the run records.

16.1 Metal-Only ECO Model
~~~~~~~~~~~~~~~~~~~~~~~~~

A fix in the next release keeps every cell and filler in place, so its
sign-off configuration keeps ``base_layers`` and ``clock_tree`` in its
``[frozen]`` table, and it changes only the wiring of M2 to M4 and the
vias up to V4. The layers and what a fix does with them are given in the
following table.

==========  ==========================================  ===================================
Layers      Contents                                    In a fix
==========  ==========================================  ===================================
M1          Cell pins and rails                         Pin access through vias, no wire
M2 to M4    Local signal wiring, the tie nets of the    Cut and routed on the nets that the
            islands                                     fix touches
V1 to V4    Vias up to M5                               Added where a new branch needs
                                                        them, a V4 only onto M5 wire of
                                                        the branch's own net
M5 to M7    Crossbar and gather buses over the macro    Kept
            row, clock trunks on M6 and M7, reserved
            M7 tracks
M8, M9      Power grid                                  Kept
==========  ==========================================  ===================================

The crossbar and gather buses cross the SRAMs on M5 to M7, because M1 to
M4 are blocked over the macros (section 2). The trunks and the reserved
tracks are set by the manufacturability rules (section 10). A fix that
stays below M5 leaves all three as they are, so the rules report of
section 10 does not change. Signals are routed on M2 to M7 and the trunks
on M6 and M7 in the base build (section 11).

A fix lays no M1 wire either, because an M1 jog on a cell pin broke the
kit's rule V0.M1.AUX.3 at sign-off (section 11). M1, M3 and M5 are the
kit's vertical layers, so with M1 held to pin access and M5 kept, M3 is
the only vertical layer of a fix, and every branch that runs north or
south needs a free M3 track.

16.2 Metal-Only Route
~~~~~~~~~~~~~~~~~~~~~

The ECO route of release 1.2 passes every touched net through the
incremental global route and the detailed router, which remove the net's
whole wire and route it again on M2 to M7. A crossbar or gather bit that
gains one load would lose its wire of about 200 um on M5 to M7, and the
router also moves neighbouring nets and trunks where it needs their
tracks, whatever their wire type (Design Review, section 6, finding S2).
A fix of the next release is therefore routed by the following steps.

1. A scratch session reads the final DEF. Every net that the fix does not
   touch, the clock trunks and the supply nets are held there as special
   wiring, which the router keeps and routes around.
2. A load that the fix cuts from its net loses only its pieces below M5.
   The net's wire on M5 and above stays.
3. The router routes only the new branches, with wire on M2 to M4 and M1
   for pin access only. A branch takes a V4 onto existing M5 wire of its
   own net only where it cannot join the net below M5.
4. The new branches and the removed pieces are spliced back into the
   final DEF, and every other net keeps its routed wire.

A trial of this method on the routed 1.3 database is part of the release.
It is judged by the ``[frozen]`` check of the layers from M5 up, by the
router's violation count and its use of M3, and by the setup at SS and the
hold at FF of each inserted spare against section 16.4.

16.3 Island Contents
~~~~~~~~~~~~~~~~~~~~

Each island holds 19 cells on two abutting rows, named
``spare_<nn>_<role>`` with ``nn`` counted from 00. Row A is 4.320 um long
and row B 4.374 um, so an island's box is 81 sites by two rows (4.374 x
0.54 um). The cells stand in the following order from west to east.

* Row A: ``tie_lo``, ``inv_a``, ``inv_b``, ``nand_a``, ``xnor``,
  ``flop_a``, ``delay``, ``nand_b``, ``nor_a``, ``nor_b``, ``buf``.
* Row B: ``tie_hi``, ``and``, ``aoi``, ``xor``, ``flop_b``, ``ao``,
  ``oai``, ``or``.

The flops stand in the middle of their rows, with the costliest gates
(XNOR2, XOR2 and AO22) beside them, so that all of these lie within
1.4 um of the island's centre in x (section 16.5). The cells, as found by
their names on the placed design, are given in the following table, with
the widths of the kit's LEF (``asap7sc7p5t_28_L_1x_220121a.lef`` and its
RVT twin) and a row height of 0.27 um.

=======================  ====================  ===  =====  ===  =========  ==========
Roles                    Master                Vt   Drive  Row  Width, um  Area, um2
=======================  ====================  ===  =====  ===  =========  ==========
``flop_a``, ``flop_b``   SDFHx1_ASAP7_75t_R    RVT  x1     A B  2 x 1.350  0.7290
``delay``                HB2xp67_ASAP7_75t_R   RVT  xp67   A    0.270      0.0729
``tie_lo``               TIELOx1_ASAP7_75t_L   LVT  x1     A    0.162      0.0437
``tie_hi``               TIEHIx1_ASAP7_75t_L   LVT  x1     B    0.162      0.0437
``inv_a``, ``inv_b``     INVx1_ASAP7_75t_L     LVT  x1     A    2 x 0.162  0.0875
``buf``                  BUFx2_ASAP7_75t_L     LVT  x2     A    0.270      0.0729
``nand_a``, ``nand_b``   NAND2x1_ASAP7_75t_L   LVT  x1     A    2 x 0.324  0.1750
``nor_a``, ``nor_b``     NOR2x1_ASAP7_75t_L    LVT  x1     A    2 x 0.324  0.1750
``xnor``                 XNOR2x1_ASAP7_75t_L   LVT  x1     A    0.648      0.1750
``and``                  AND2x2_ASAP7_75t_L    LVT  x2     B    0.324      0.0875
``or``                   OR2x2_ASAP7_75t_L     LVT  x2     B    0.324      0.0875
``xor``                  XOR2x1_ASAP7_75t_L    LVT  x1     B    0.648      0.1750
``aoi``                  AOI22x1_ASAP7_75t_L   LVT  x1     B    0.540      0.1458
``oai``                  OAI22x1_ASAP7_75t_L   LVT  x1     B    0.540      0.1458
``ao``                   AO22x1_ASAP7_75t_L    LVT  x1     B    0.486      0.1312
Island                   19 cells                                 8.694      2.3474
=======================  ====================  ===  =====  ===  =========  ==========

The logic is LVT at x1, and at x2 for BUF, AND2 and OR2, whose smallest
masters outside the xp group are x2. LVT is the base flavour of the block
(section 13) and takes about three quarters of the RVT delay at SS
(section 14.3). The xp masters stay on the flow's dont_use list, because
they crowd their pins, and they are slow into a long wire. At 30 um,
NAND2xp33 RVT costs 205.6 ps of setup where NAND2x1 LVT costs 98.4 ps
(section 16.4). The delay cell is the one exception. It is the RVT
HB2xp67 that hold repair also uses (section 13), since a metal-only fix
cannot add a cell and a new short path may need its delay at FF.

The flops are RVT SDFHx1, the master that the tree stage leaves on every
scan flop (section 13), so they join the scan chains as any other scan
flop and need no swap. A spare flop has no reset. A fix that needs one
gates D with a spare AND2 or NOR2, as synthesis maps the block's
synchronous resets.

Every input of an island is held by one of its two tie nets, so no input
floats and a fix moves only the inputs that it uses. The net
``spare_<nn>_low``, driven by ``tie_lo``, holds the D pins of both flops
and every input of row A, the delay cell's included, and
``spare_<nn>_high``, driven by ``tie_hi``, every input of the row B logic.
The nets are named apart from the tie cells, because a netlist cannot hold
a wire and a cell of one name. The logic outputs are left unconnected.

16.4 Setup and Hold of a Spare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare placed d um from its load costs setup in four parts: its own
delay into the wire and the load pin, the delay of the wires, the delay
that the new branch adds to the old driver, and the change of the
register's setup time with the slower edge at D. The old net reaches the
load, so the spare also lies at most d um from the old net, and the branch
is taken as d um long. The cost is generated by
``scripts/spare_cost.tcl``, which is run as
``taskset -c 10 openroad -threads 1 -no_init -exit scripts/spare_cost.tcl``
and makes the following assumptions.

* The kit's SS NLDM views, with no derate.
* The old driver is NAND2x1 LVT, driven with a 30 ps input slew and
  carrying 2 fF of base load besides the branch.
* The load pin is D of SDFHx1 RVT (0.502 fF).
* The wires are on M2 to M4, at the highest resistance (M2, 0.0462
  kohm/um) and the highest capacitance (M4, 0.1894 fF/um) of those layers
  in the kit's ``setRC.tcl``. Each driver sees its wire as a lumped load,
  and each wire adds its Elmore delay.
* The cost is the slack lost on the worst path into the register, through
  the input of the spare that loses most. The spare and driver parts are
  read along that path, and the setup part is the rest.

The script's output is given in the following table, in ps at SS, with
the parts at 30 um and the totals at every distance.

======================  =======  ======  =======  ======  ======  ======  ======
Master                  Spare    Wires   Driver   Setup   Total   Total   Total
                        30 um    30 um   30 um    30 um   10 um   20 um   30 um
======================  =======  ======  =======  ======  ======  ======  ======
INVx1_ASAP7_75t_L       54.0     9.4     29.4     -1.5    31.8    61.5    91.3
BUFx2_ASAP7_75t_L       49.2     9.3     29.0     0.3     43.5    64.9    87.8
NAND2x1_ASAP7_75t_L     60.9     9.9     20.2     7.4     32.1    65.9    98.4
NOR2x1_ASAP7_75t_L      59.9     9.9     31.2     -1.1    41.2    69.8    100.0
AND2x2_ASAP7_75t_L      50.2     9.3     29.0     0.8     44.7    66.0    89.2
OR2x2_ASAP7_75t_L       53.5     9.3     28.8     0.5     46.5    68.5    92.1
XOR2x1_ASAP7_75t_L      60.9     10.6    33.8     17.1    56.3    89.8    122.5
XNOR2x1_ASAP7_75t_L     55.0     10.6    33.6     17.4    56.6    87.5    116.5
AOI22x1_ASAP7_75t_L     57.7     10.2    20.9     7.4     39.5    65.9    96.2
OAI22x1_ASAP7_75t_L     58.4     10.1    20.6     7.8     38.7    67.3    96.9
AO22x1_ASAP7_75t_L      71.2     9.1     28.4     15.8    55.2    88.2    124.6
NAND2xp33_ASAP7_75t_R   150.6    9.0     18.1     27.9    84.1    143.7   205.6
======================  =======  ======  =======  ======  ======  ======  ======

A negative setup part means that the spare gives the register a sharper
edge than the old path did. Sign-off's 5% late derate raises each total by
up to a twentieth. The table is a bound rather than a typical figure,
since a spare between the old driver and its load adds less wire, and the
lumped loads ignore the wires' resistive shielding.

The bounds of section 16.5 follow from the worst setup slack of each path
class in release 1.2 (``runs/paths/setup_margin.txt`` and
``setup_func_SS.txt``, from the release 1.2 sign-off). The costliest
master at each bound, with the derate, is set against them in the
following table.

==========  =========================================  =======  =====  ================  =======
Class       Worst path of release 1.2                  Slack    Bound  Cost, derated     Left
==========  =========================================  =======  =====  ================  =======
ports       ``eg_ready`` to ``eg_data_q`` (north)      +117.5   20 um  94.3 (XOR2x1)     +23.2
CRC         ``in_row`` to ``crc_q``                    +132.9   20 um  94.3 (XOR2x1)     +38.6
ports       ``hrq_valid`` to ``ready_q`` (west)        +111.6   30 um  130.8 (AO22x1)    -19.2
other       ``cfg_watchdog`` to ``expired``            +127.9   30 um  130.8 (AO22x1)    -2.9
crossbar    ``select_q`` to ``input_row``              +171.4   30 um  130.8 (AO22x1)    +40.6
SRAM write  ``result_valid`` to ``wd_in``              +179.6   30 um  130.8 (AO22x1)    +48.8
gather      ``drain_valid_q`` to ``group_data``        +222.6   30 um  130.8 (AO22x1)    +91.8
==========  =========================================  =======  =====  ================  =======

At 30 um the CRC would keep only +2.1 ps with AO22x1 and +4.3 ps with
XOR2x1, its likely gate, so the CRC registers and the port registers get
the 20 um bound. At 30 um every master leaves the crossbar, SRAM write and
gather classes 40 ps or more.

The host request port is on the west edge, but its ``ready_q`` is the
block's worst end, and at 30 um XNOR2x1, XOR2x1 and AO22x1 would leave it
at -10.7 to -19.2 ps. Its registers are therefore port registers of the
cover as well, with those of the south and north edges, and at 20 um it
keeps +17.3 ps with the costliest master. The worst ``other`` end, one of
four within 20 ps of that class's worst, stays positive with every master
except XOR2x1 (-0.7 ps) and AO22x1 (-2.9 ps) at 30 um. A fix on it takes
a cheaper master or a nearer island.

The margins above are against zero slack. Releases 1.1 and 1.2 carried a
release goal of +100 ps of setup slack, which no spare can keep on the
worst port, CRC or ``other`` end, because the cheapest one at 10 um
already costs 33.4 ps with the derate. A fix on those ends therefore
cannot keep the +100 ps goal. The goals of the next release are those of
its own locked limits.

A new short path, such as a new register stage into an SRAM input or a
gate into a spare flop on another leaf, can miss hold at FF, and a
metal-only fix cannot add a hold buffer (Design Review, section 6,
finding R2). The fix puts the island's delay cell before the register
instead, or its BUFx2 or its two inverters. The same script gives the
hold that each gains at FF, with the kit's FF views, a 10 ps input slew at
the old driver, and the lowest resistance (M4, 0.0203 kohm/um) and
capacitance (M3, 0.1540 fF/um) of M2 to M4. The gain is the rise of the
register's hold slack against the old driver wired straight to D, on the
edge that gains least, and is given in the following table in ps.

========================================  ======  ======  ======
Cells before the register                 10 um   20 um   30 um
========================================  ======  ======  ======
HB2xp67_ASAP7_75t_R                       35.0    48.6    61.6
BUFx2_ASAP7_75t_L                         17.9    25.3    33.2
INVx1_ASAP7_75t_L, two in series          16.7    25.7    34.7
Delay cell, BUFx2 and both inverters      50.0    59.6    70.3
========================================  ======  ======  ======

The short paths of finding R2 lie at -10 to +12 ps of hold before the
difference of their clock leaves, so the worst lacks 30 ps of the +20 ps
goal. One delay cell gives at least 35.0 ps, where BUFx2 or the inverter
pair gives about half of that at 10 um.

16.5 Island Grid
~~~~~~~~~~~~~~~~

The islands stand where every standard-cell row and every register can
reach a spare within a distance bound on the final layout. Distances are
Manhattan, from the point or register to the island's box. A port
register is a register that a data port (ingress, command, egress, map
update or host request) reaches, or that reaches one, through at most two
cells. The demand sets and their bounds are given in the following table,
with the counts of the global placement log.

==============================  ========================================  ======  =====  ======
Demand                          Points                                    Count   Bound  Design
                                                                                         reach
==============================  ========================================  ======  =====  ======
Standard-cell rows              Every 4th row, every 2 um                 9,846   30 um  28 um
Port registers                  Within two cells of a data port           567     20 um  18 um
CRC registers                   ``*crc_q*``                               32      20 um  18 um
``pclk`` registers              Every register on ``pclk``                112     30 um  28 um
==============================  ========================================  ======  =====  ======

The bounds also apply to each flop domain. Every register lies within
30 um (20 um for port and CRC registers) of an island that holds a spare
flop of its own clock. The islands serve ``clk`` with ``flop_a`` and
``flop_b``, and ``pclk`` with the ``flop_b`` of every island within 28 um
of a ``pclk`` register.

The islands are chosen by a greedy cover. The candidates are the free
two-row places on a lattice of every 8th row and every 4 um in x, and the
cover adds the place that serves most open points until every row point
lies within 28 um and every port and CRC register within 18 um of an
island. An island whose every point another island also serves is then
dropped, the last chosen first. The ``pclk`` registers are then covered
within 28 um, by the chosen islands where they reach and by new islands
only where none does. Last, every island within 28 um of a ``pclk``
register gets its ``flop_b`` on ``pclk``, so that a fix in the register
file finds more than one ``pclk`` flop. Every island keeps one ``clk``
flop.

The design reaches stay 2 um inside the bounds. The row points form a
lattice of 2 by 1.08 um, so every point of a row lies within 1 + 0.54 =
1.54 um of a lattice point and within 29.6 um of an island. The registers
are placed by global placement when the cover is made, and move afterwards
in detailed placement, repair and the tree stage, while the islands are
fixed. In the release 3.0 build of the block, 99.9% of the registers moved
less than 2.3 um from global placement to the final layout, but single
registers move farther, so only the pool check on the final layout
(``make check-spares``) shows that the bounds hold.

The cover and the check both measure to the island's box, not to a cell.
A register at a measured distance d lies at most d + 1.7 um from a flop,
d + 3.0 um from the XNOR2, XOR2 and AO22, and d + 4.1 um from the cells at
the row ends, with one row (0.27 um) more where it has to cross the
island. Between 20 and 30 um the costliest masters lose 3.3 to 3.6 ps a
um (section 16.4), so the 3.0 um can cost them up to about 11 ps more
than the figure at the measured distance.

A Manhattan reach r covers at most 2 x r x r of area, 1,568 um2 at 28 um.
The regions of standard-cell rows are given in the following table, with
the islands that each needs.

=============================  =====================  ============  ==========
Region                         Size                   Area, um2     Islands
=============================  =====================  ============  ==========
South band, host queue aside   236.7 x 40.2 um        about 9,000   11
North band                     236.7 x 32.9 um        7,787         10
Shared channels                4 x 12 x 84 um         4,032         4 to 8
End columns and end pockets    2 x 9.9 x 84 um and    about 2,600   2 to 4
                               four pockets
Rows                                                  about 23,400  27 to 33
=============================  =====================  ============  ==========

By area alone the rows need at least 15 islands. The bands are lower than
twice the reach, so they cost more. One line of islands at mid-height
would need a pitch of 2r - h (15.8 um in the south band). Two staggered
lines do better, with the islands of each line 2(4r - h)/3 apart, which
gives one island per 24 um of the south band and per 26 um of the
north band. A channel island covers 2 x (28 - 6) = 44 um of its channel's
height at full width, so a channel needs one or two besides the islands
of the bands at its ends.

The port registers stand in strips along their edges. A line of islands
dy from the farthest register of a strip needs a pitch of about 2(18 -
dy), 30 um at dy = 3 um. The south port registers span about 210 um
(command and four ingress ports) and the north about 90 um (egress and map
update), which need about 7 and 3 islands. The outer lines of the bands
give about 5 and 2 of them, and the host request registers lie beside the
host queue in the south band, so the ports add about 4. The CRC registers
lie beside the egress, and the register file's ``pclk`` flops go to
islands that the rows already need, so they add at most two. The estimate
is thus 32 to 40 islands.

The cover places 43 islands (``build/spares/place_global/spares.rpt``),
more than the estimate, because a greedy cover on a lattice of fixed
places is not a minimal one. Before the drop of islands that others
cover it held 47, and the ``pclk`` registers needed no new island. The
islands are given by region in the following table.

=======================================  ========  ==================================
Region                                   Islands   Of which
=======================================  ========  ==================================
South band                               16        4 at the south edge
Shared channels                          7         3, 1, 1 and 2 in channels 0 to 3,
                                                   ``spare_28`` in channel 0 with a
                                                   ``pclk`` flop
West end column and pocket               3         ``spare_17`` and ``spare_23`` in
                                                   the column and ``spare_26`` in
                                                   the pocket above the remap
                                                   table, all with a ``pclk`` flop
East end column and pocket               3
North band                               14        ``spare_30``, ``spare_32`` and
                                                   ``spare_35`` in the north-west
                                                   with a ``pclk`` flop
Total                                    43        7 with a ``pclk`` flop
=======================================  ========  ==================================

16.6 Scan and Clocks
~~~~~~~~~~~~~~~~~~~~

The spare flops join the scan chains (Design Review, section 6, finding
S1). The islands are created after global placement and before the
stitch, with SE on the ``scan_en`` net and D on the island's low tie net.
SI and QN are stitched by the global placement stage and restitched on
the built tree by ``flow/scan_restitch.tcl``, which find scan flops by the
SDFH master as before. In shift a spare flop shifts like any other, and in
``func`` it captures its tied D. A fix that uses a spare flop moves D and
keeps the flop on its chain. The chains are given in the following table.

===========  ======  ================================  ==========  ==============
Chains       Clock   Ports                             Flops each  Spares in all
===========  ======  ================================  ==========  ==============
0 to 7       clk     ``scan_in[i]``, ``scan_out[i]``   1,344       79
8            pclk    ``scan_in[8]``, ``scan_out[8]``   105         7
===========  ======  ================================  ==========  ==============

The chains hold 10,857 scan flops, the 10,771 of release 1.2 and 86
spares.

A spare flop's CLK is on the root net of its clock port (``clk`` or
``pclk``), so the tree builder gives it an ungated leaf of its own domain.
The clk-side register decode sits in the west end column beside the remap
table (x 7 to 8.5 um, y 73 to 97 um), where the APB logic also sits.
Islands there carry one ``clk`` and one ``pclk`` flop. With ``pclk``
flops alone, the nearest ``clk`` spare flop of the decode would be about
35 um away (Design Review, section 6, finding S5).

16.7 Placement and Protection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 19 cells of an island are placed on free sites at the chosen place of
the lattice and fixed (FIXED) when they are created. Detailed placement
and every later legalization place the rest of the design around them.
None of the island's masters has six signal pins, so the islands carry no
padding, and a padded neighbour keeps its own site from them.

The logic, delay and tie cells and the two tie nets are dont_touch, so
that no repair resizes, buffers or removes them. The flops are not, so
that the tree builder takes them as sinks. On the final DEF of run 48 all
817 cells are in place and fixed, and all 86 spare flops are still
SDFHx1_ASAP7_75t_R.

16.8 Counts and Effects
~~~~~~~~~~~~~~~~~~~~~~~

The planned figures and those of the build are given in the following
table.

==================================  ========================  ==========================
Figure                              Plan                      Run 48
==================================  ========================  ==========================
Islands                             32 to 40 (estimate)       43, 7 with a ``pclk`` flop
Cells                               19 an island              817
Cell area of the islands            2.3474 um2 an island      100.94 um2
Spare flops, ``clk`` and ``pclk``   two an island             79 and 7
Scan flops                          10,771 and the spares     10,857
``clk`` sinks of the tree           10,692 and the spares     10,771
``pclk`` sinks of the tree          112 and the spares        119
Utilization added                   0.006 points an island    0.27 points
Cell area, taps and fill aside      at most 7,500 um2         7,481.0 um2 (final stage)
==================================  ========================  ==========================

The release 1.2 layout leaves 126.2 um2 below the area goal. The islands
take 100.9 um2 of it, and the final stage of the build is 19.0 um2 under
the goal, counted from its DEF with the LEF sizes, taps, fill and SRAMs
aside. Without its islands, the build holds 6.3 um2 more than release
1.2, so with the same growth the goal allows about 51 islands.

The spare logic has tied inputs and open outputs, so it forms no timing
path. The spare flops add only scan paths (QN to the next SI), loads on
``scan_en`` and constant D pins. The function's paths change only through
placement, where the islands take 0.27% of the core's area. The repair
of the build is given by stage in the following table.

==================  ============  ==============================================
Stage               Hold buffers  Other changes
==================  ============  ==============================================
Clock tree          1,135
Global routing      80            2,190 cells one Vt slower, worst setup
                                  +114.3 ps (global-route estimate)
ECO                 167           87 on SRAM inputs, 74 on scan paths and 6
                                  elsewhere, 4 cells resized, 342 nets
                                  rerouted with no violation
Second hold round   0             None
==================  ============  ==============================================

The second hold round (stage ``eco_hold``) runs the ECO repair once more
on the routed ECO and its extraction. The ECO's incremental detailed
route can reroute a net that the repair did not touch, and a shorter wire
lowers its hold after the repair has passed it, as in runs 45 and 47. In
this build no end lay under the 21 ps margin, and the round changed
nothing. The flow's extraction of the final layout gives +150.7 ps of
setup slack at SS and +21.0 ps of hold slack at FF, against the goals of
+100 and +20 ps. These are the flow's figures. The sign-off figures come
from sign-off of ``xre_spares``, with its own extraction and 5% OCV.

The tree gains 79 ``clk`` sinks and 7 ``pclk`` sinks. At the tree stage
(estimates) the ``clk`` sinks arrive at 229.7 to 244.7 ps, a skew of 15.0
ps, and the ``pclk`` sinks at 73.6 to 76.7 ps, against the limits of 350
and 80 ps.

The spare flops toggle their clock pins every cycle. The kit's TT library
gives SDFHx1 RVT 1.24 uW of internal power at 1.1 GHz with its data held,
and its 0.48 fF clock pin adds 0.26 uW at 0.7 V, so the 79 ``clk`` spare
flops draw about 0.12 mW (estimate), against 65.4 mW for release 1.2 on
the workload. The 7 ``pclk`` flops at 200 MHz and the spare logic add
next to nothing. The power of the build is measured by sign-off.

16.9 Changes the Pool Does Not Serve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pool serves fixes of a few gates and flops. The following changes
need a base-layer revision.

* A change of the CRC-32C update itself, such as a new polynomial or a
  new input bit over the 128-bit word. One data bit of the update reaches
  11 to 23 next-state bits, each through an XOR in its ``crc_q`` cone,
  while about three islands lie within 20 um of the CRC registers, with
  six XOR2 and XNOR2 gates between them (Design Review, section 6,
  finding R1). The pool serves a fix of a few gates on one CRC bit, such
  as a missing or wrong tap, and on the check compare.
* A new clock-domain crossing. Both stages of a synchronizer must be
  plain flops (section 12), and the spare flops are scan flops (finding
  R5).
* A fix on the worst port, CRC or ``other`` end that keeps the +100 ps
  setup goal (section 16.4, finding R3).

17 STOPPED Status ECO
---------------------

Release 1.4 adds ``STATUS.STOPPED`` (Specification, sections 2.2 and 7.2)
as a metal-only ECO on the routed release 1.3 database. Sixteen spare
cells of six islands are used. Twelve cells of islands 14 and 23 carry the
new logic, and the delay cells of islands 01, 04, 08 and 09 close hold at
four input-port ends (section 17.4). The new wiring runs on M2 to M4 with
vias up to V3, so every base-layer mask of release 1.3 and its M5 to M9
are reused. The RTL change is ``eco/stop_status/rtl.patch``, applied by
make to the copy after the sweep-stop patch, and the bench change is
``eco/stop_status/bench.patch``. The stage runs in ``build/stop_status``
from ``build/spares/final`` as make rebuilds it.

The ECO is signed off by ``signoff/xre_stop_status.toml`` under its locked
limits. Its ``[frozen]`` table starts from the final 1.3 DEF and keeps
``base_layers``, ``clock_tree``, ``pins`` and ``outline``, with the layers
M5 to M9 and V5 to V8. The goals are those of release 1.3: setup of +100
ps at SS in ``func``, hold of +20 ps at FF, at most 7,500 um2 of cells and
66.3 mW. The figures of this section are those of the stage's report in
run 56 of the run records, unless a run is named.

17.1 Change at the Gate Level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the patched copy maps the new register's next state into a
NOR2 of the reset and an OA33 over four terms: the STOP decode with a
pending sweep, the take of the last stripe, the write that starts a sweep,
and the register's own state. It adds ``STATUS`` bit 3 to the read
multiplexer of ``read_data_q[3]``. The cells of that netlist cannot be
placed in a metal-only change, so the ECO builds the same functions from
nets that the 1.3 netlist already holds and from the islands' two-input
gates. The register takes the ``clk`` spare flop of one island. A spare
flop has no reset, so the synchronous reset is an AND term at its D pin.

The following equations give the change. ``S`` is STOPPED, ``P`` the
walker's pending sweep, ``L`` the registered compare with ``SWEEP_LAST``,
``T`` the take of a sweep stripe at an epoch end, ``stop`` the STOP decode
of the write's cycle, ``start`` the next state of ``sweep_start`` (a CTRL
write that starts a sweep, with the reset), ``R`` the released ``clk``
reset, and ``load`` the register arm's load condition of the tunnel's read
data (reset released, tunnel busy, address bits 9:8 not 01).

* set = P and stop and not (T and L)
* S next = R and (set or (S and not start))
* read data bit 3 next = old next state or (load and not write and
  address[3:0] = 1 and S)

The 1.3 netlist gives every term but ``S`` as an existing net. Each is
found by ``scripts/eco_points.py`` from ``eco/stop_status/points.tsv`` by
the register's RTL name, and for a derived term by its function of
register states, which the script compares over the whole truth table of
the net's cone after a filter of 256 random patterns. A point may also be
a copy of the net behind buffers or a pair of inverters, and the stage
takes the nearest copy that has a piece of wire of 0.6 um or more. The
following table lists the points.

==================  ===============================================  =======================
Point               Function                                         Found as
==================  ===============================================  =======================
pending_n           not P                                            QN of ``sweep_pending``
sweep_left          P and not stop                                   a net in ``choose_sweep``'s D cone
at_last_n           not L                                            QN of ``sweep_at_last``
not_taken           not T                                            a net in ``sweep_pending``'s D cone
start_next          start                                            D net of ``sweep_start``
reset_released      R                                                a net in ``choose_host``'s D cone
register_idle       not load                                         a net in ``read_data_q[0]``'s D cone
read_data_next      old next state of ``read_data_q[3]``             D net of ``read_data_q[3]``
address_n_n         not address[n], n = 0 to 3                       QN of ``access_address[n]`` or a copy
access_write_n      not write                                        QN of ``access_write`` or a copy
==================  ===============================================  =======================

The change list ``eco/stop_status/change.tsv`` maps the equations onto
spare roles in two groups. The set group computes the register's next
state beside the walker, and the read group the read leg beside the
tunnel's read data. A two-input pair of an AO22 takes one net on both of
its pins, so that no tie wire is left over the pins of a used cell.

=====  ======  ==========================  =========================================
Group  Role    Output                      Function
=====  ======  ==========================  =========================================
set    nor_a   status_stop_pending         NOR2(pending_n, sweep_left) = P and stop
set    or      status_not_last_taken       OR2(at_last_n, not_taken)
set    and     status_set                  AND2 of the two above
set    nor_b   status_keep                 NOR2(not S, start_next) = S and not start
set    ao      status_next                 AO22(R, set, R, keep)
set    flop_a  QN (not S), on its chain    SDFHx1, D = status_next
read   or      status_read_idle            OR2(register_idle, address_0_n)
read   nor_a   status_read_stopped         NOR2(above, not S) = load, address[0], S
read   nand_a  status_read_high_n          NAND2(address_1_n, address_2_n)
read   nand_b  status_read_low_n           NAND2(address_3_n, access_write_n)
read   nor_b   status_read_status          NOR2 of the two above
read   ao      status_read_data            AO22(read_data_next, read_data_next,
                                           read_stopped, read_status), to D
=====  ======  ==========================  =========================================

These are 12 cells, 11 gates and one flop. The read leg holds the register
arm through ``register_idle`` (Design Review, section 7, F1), and the set
term excludes the take of the last stripe through ``not_taken`` and
``at_last_n`` (F3). The flop is ``spare_14_flop_a``, whose QN net
``scan_chain_4_48516`` stays on its scan chain, and ``read_data_q[3]``
loses its old D net to the AO22.

17.2 Spares and Joins
~~~~~~~~~~~~~~~~~~~~~

Each group takes the island that holds all of its roles and lies nearest
to the pins it serves, by the sum of Manhattan distances from the
island's centre to the nearest pin of each point's net, to the loads it
drives, and to the island of a group that it shares a net with. An island
can serve more than one group, each group taking roles that no other
group uses. The set group takes island 14 (149.7 um summed) and the read
group island 23 (178.2 um). The two islands lie about 55 um apart, and the
walker's terms lie 25 to 29 um from island 14.

A new load joins its net on that net's own M2 to M4 wire near the spare,
at a pad of a via that no other shape of the net covers or in the middle
of a wire stretch. A join must be clear of the shapes of third nets. No
load joins a net on M5 or above, and no VIA45 is added or removed, because
sign-off reads a via on both of its layers, so a new V4 would change M5
(F2). This replaces the V4 onto the net's own M5 wire of sections 16.1
and 16.2. A net that has no clear join and no wire above M4 is routed
anew on M2 to M4 with its new pins. A net with wire on M5 and no clear
join below M5 is joined at the nearest place, and the stage fails on any
violation against a third net. No net of release 1.4 is of that kind. The
tie nets of all six used islands are routed anew as well, because their
held wires would end beside the pins that left them. The joins are given
in the following table.

==================  ===================  ===========
Net                 New load             Join
==================  ===================  ===========
pending_n           spare_14_nor_a/A     M3 wire
sweep_left          spare_14_nor_a/B     routed anew
at_last_n           spare_14_or/A        routed anew
not_taken           spare_14_or/B        M2 wire
not S (scan chain)  spare_14_nor_b/A,    routed anew
                    spare_23_nor_a/B
start_next          spare_14_nor_b/B     routed anew
reset_released      spare_14_ao/A1, B1   M3 wire
register_idle       spare_23_or/A        M4 wire
address_0_n         spare_23_or/B        routed anew
address_1_n         spare_23_nand_a/A    routed anew
address_2_n (copy)  spare_23_nand_a/B    M2 wire
address_3_n         spare_23_nand_b/A    M2 wire
access_write_n      spare_23_nand_b/B    M3 wire
read_data_next      spare_23_ao/A1, A2   routed anew
==================  ===================  ===========

The copy of ``address_2_n`` is a ``clk`` net behind a pair of inverters
from ``access_address[2]``. ``read_data_next`` has no wiring left once
its load at ``read_data_q[3]`` is cut, so it is routed anew.

17.3 Setup and Hold of the New Paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new load is judged by the slack that the stage measures through it
after its extraction (SS setup, FF hold), and set beside the cost that
``scripts/spare_cost.tcl`` gives for its master at the wire that the ECO
added to the net. The added wire is measured between the 1.3 and 1.4
DEFs by ``scripts/eco_paths_table.py``, and the cost script runs with
``SPARE_COST_DISTANCES`` set to those lengths and the command of section
16.4. The cost table assumes a NAND2x1 driver
with 2 fF of base load, not the real driver, such as the flop's QN with
its scan load, so it is a guide, and sign-off's slack is the judge. The
following table gives both for the run-56 layout. Where a net gains two
pins, the lower figures of the two are given.

==================  =================  ========  =========  ========  ========
Net                 Load (master)      Added um  Cost ps    Setup ps  Hold ps
==================  =================  ========  =========  ========  ========
pending_n           nor_a (NOR2x1)     27.2      91.6       596.7     78.3
sweep_left          nor_a (NOR2x1)     28.7      96.1       304.7     110.5
at_last_n           or (OR2x2)         27.3      85.0       598.9     75.9
not_taken           or (OR2x2)         7.1       39.9       418.9     89.7
not S               nor_b (NOR2x1)     74.0      257.5      608.4     78.7
not S               nor_a (NOR2x1)     74.0      257.5      574.9     83.4
start_next          nor_b (NOR2x1)     28.9      96.7       264.8     102.3
reset_released      ao (AO22x1)        25.2      106.9      437.2     153.5
register_idle       or (OR2x2)         20.1      68.7       432.3     123.5
address_0_n         or (OR2x2)         21.0      70.7       603.3     78.9
address_1_n         nand_a (NAND2x1)   10.8      34.6       622.9     77.2
address_2_n         nand_a (NAND2x1)   11.1      35.5       524.9     110.1
address_3_n         nand_b (NAND2x1)   8.0       26.2       641.7     68.3
access_write_n      nand_b (NAND2x1)   13.7      44.1       618.9     80.5
read_data_next      ao (AO22x1)        10.2      55.7       117.6     64.6
==================  =================  ========  =========  ========  ========

The 74.0 um of the register's output is the added wire of the whole chain
net after it was routed anew, the scan segment included, not one branch
between the islands. Every new path keeps more than the +100 ps setup
goal and the +20 ps hold goal. The path into ``read_data_q[3]`` through
the new AO22 is the tightest (117.6 ps at SS), because the old next state
of that bit now passes the AO22 and the wire of its new net. The walker's
terms reach the spare flop with 264.8 ps or more. The read-data path
gains one gate, the AO22, on an old path whose hold can only grow, and
every other new path passes at least two new gates, so every new hold
path keeps 64.6 ps or more at FF. In the stage's extraction the whole
layout reads 117.6 ps of setup at SS and 21.1 ps of hold at FF.

17.4 Hold Closure
~~~~~~~~~~~~~~~~~

The first sign-off of the change (run 55) read +19.2 ps of hold at FF
against the +20 ps goal, where release 1.3 had +20.17 ps. The misses were
at four input-port ends, and none lay on a new path. Sign-off counts the
port budgets from the ``clk`` sink nearest the mean clock arrival. The
change's wiring added up to 0.2 fF to several clock leaf nets (such as
``clknet_leaf_6_clk``), which moved the mean, so the reference pin changed
from ``g_ingress[2].u_ingress.queue_data[216]/CLK`` (126.3 ps at FF) to
``g_bank[2].u_bank.xor_word[103]/CLK`` (125.4 ps), and every ``clk`` input
port lost 0.9 ps of hold. The stage's own extraction read 20.7 ps of hold
for the whole layout in run 54, so only sign-off showed the misses.

Each failing end takes the HB2xp67 delay cell of an island that the
STOPPED logic does not use. At the three ingress ends the register's D pin
is cut from its net, which then drives the delay cell, and the cell
drives D. At the host request end the cell sits on the net of port
``hrq_data[22]`` instead, and every cell load of that net moves behind it.
The D logic of the skid entries lies on the host port's setup path
through ``hrq_valid``, and a delay cell in front of D there read -15.2 ps
of setup at ``skid_entry[22]`` with the only free delay cell, island 14's,
85.6 um away. The end ``hrq_data[12]`` to ``skid_entry[12]`` read 20.3 ps
in run 55 and takes no cell. The four cells are given in the following
table, with the summed distance of section 17.2, the wire added to the
cell's input net, the hold of sign-off in run 55 and the stage's slack
through the cell. The ingress ends are registers of
``g_ingress[1].u_ingress`` and the host request end one of ``u_hostq``.

==================  =================  ======  ======  =====  =======  ========  =======
End                 Port               Island  Summed  Added  Hold ps  Setup ps  Hold ps
                                               um      um     run 55   stage     stage
==================  =================  ======  ======  =====  =======  ========  =======
``in_data[17]``     ``ing1_data[17]``  01      25.2    12.5   19.2     194.1     75.4
``in_data[45]``     ``ing1_data[45]``  08      37.2    17.9   19.8     190.2     78.5
``in_valid``        ``ing1_valid``     04      38.3    18.9   19.4     158.7     79.0
``skid_entry[22]``  ``hrq_data[22]``   09      16.1    7.4    19.5     150.2     52.8
==================  =================  ======  ======  =====  =======  ========  =======

The host cell's figures are the worst over every load that moved behind
it, and its worst setup path ends at ``u_hostq.skid_entry[46]``.

17.5 What the Stage Changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is placed, moved, resized, added or removed. The used flop keeps
its chain, its scan enable and its leaf of the ``clk`` tree. The stage
writes ``spares_used.tsv``, which the pool check reads to exempt the used
cells from the tie checks. The final layout is spliced into the 1.3 DEF,
so nets that the change does not touch keep their wiring. The stage's
result is held to the following checks.

* The stage's rule check against the start: 0 new violations and 0
  wiring faults.
* The net check, ``scripts/compare_nets.py``, which fails on a net whose
  pins or wiring changed and which the stage's plan does not name. On the
  run-54 layout it found 45,401 nets before and 45,412 after, 18 changed,
  11 added, none removed and none outside the plan.
* The mask check, ``scripts/compare_masks.py``, which compares the GDS
  with that of release 1.3 layer by layer and fails on a change outside M2
  to M4 and V1 to V3. On the run-54 layout 6 of 42 layers changed (M2, V1,
  V2, M3, V3 and M4), and M1, V0 and V4 are unchanged.
* The pool check with the list of used spares.
* Sign-off's ``[frozen]`` check of the layers from M5 up.

On the final layout of run 56, checked after run 57, the net check found
26 nets changed, 15 added, none removed and none outside the plan, and
the mask check again found changes on M2, V1, V2, M3, V3 and M4 only.
Each check failed on its bad inputs.

Of the 817 spare cells of release 1.3, 801 are left, and the roles left in
each used island are listed in the integration notes (section 14.3).
Island 23 is one of the three islands that serve the ``clk``-side
register decode (section 16.6), with islands 17 and 26. A later fix of
bit 3 of the read data joins ``status_read_data``, since the old D net of
``read_data_q[3]`` now ends at the AO22.

17.6 Sign-off
~~~~~~~~~~~~~

The first sign-off (run 55, on the run-54 layout) ended SIGNOFF FAIL with
29 checks passed. Three checks failed: the goals on hold (section 17.4), the
record, which had no row yet, and the rebuilt views. An abstract written
from a database read back from a DEF lists the supply pins first, so
``scripts/abstract_lef.py`` now puts them after the signal pins, and the
earlier abstracts are byte-equal. The sign-off figures are given in the
following table.

===========================  ===========  ========  ============  ========
Figure                       Goal         Run 55    Run 56,       Run 57
                                                    slack only
===========================  ===========  ========  ============  ========
Setup at SS, ``func``, ps    +100         +141.0    +141.0        +141.0
Hold at FF, ps               +20          +19.2     +20.3         +20.3
Cell area, um2               7,500        7,481     not run       7,481
Power, mW                    66.3         65.833    not run       65.834
===========================  ===========  ========  ============  ========

Run 57, the full sign-off of the run-56 layout with ``--record``, ended
SIGNOFF PASS with 31 checks passed and the goals met (8 of 8). The
antenna, levels and record checks did not apply, the last because
``--record`` writes the row.

18 Layouts of Releases 1.5 and 3.1
==================================

Releases 1.5 and 3.1 take the plans of sections 1 to 13 and 16 (block
with spare islands) and 15 (derivative) unchanged, with four
differences, each found on a first layout (runs 62 to 78 and 83 to 85
of the run records), and two changes of the spare islands and repair
margins.

* The block lifts its SRAM clock pins up to two buffer levels, no SRAM
  more than 58 ps ahead of the latest register, as the derivative does
  (section 15). With the SRAM pins on the register tree, the first layout
  took 970 hold buffers on SRAM inputs, against the 708 of this plan's
  limit; lifted, it took 698, and 493 on the final layout. The derated
  skew at SS is 79.8 ps against 80 ps, and the SRAMs' clock arrives 173.5
  to 243.4 ps at SS, derated (run 81).
* The derivative takes its pins from the abstract of release 3.0
  (``views/xre_slots10.lef``) instead of placing them, so its abstract
  stays that of release 3.0.
* With those pins a BUFx16f two levels up clocks the derivative's SRAMs
  58 to 72 ps ahead of the latest register, more than the derated skew
  of section 15.6 allows, and one level up about as early as the earliest
  registers. Its SRAM clock buffer therefore takes a slower cell (BUFx6f,
  then BUFx8, then BUFx4f, ``sram_clock_cells`` in ``flow/rel31.tcl``)
  while its SRAM would lead by more than 54 ps, and moves down a level
  only after the last. The lifts make the latest register about 8 ps
  later, and at 272 ps the limit allows a lead of 55.6 ps. Twelve SRAMs
  are clocked two levels up (eight with BUFx6f, two with BUFx8, two with
  BUFx4f) and bank 2, whose clock gate is two levels above its pin, one
  level up. The tree stage reads a derated skew of 77.5 ps, and the
  final layout takes 462 hold buffers on SRAM inputs against the limit
  of 708, with a routed derated skew of 61.0 ps at SS and the SRAMs'
  clock at 193.7 to 247.5 ps, derated (run 87).
* The ECO stage, after its route, finds every clock trunk net with wire
  below M6 outside the 1.0 um of pin access that section 10 allows, routes
  it again, and where the stack still steps aside moves the buffer whose
  pin lies nearest 1.08 um aside, the other cells locked, for up to four
  rounds. The derivative's first layouts stepped two such stacks 1.1 to
  1.6 um aside; one round moved ``clkbuf_2_0__f_clk``.

* The spare islands' demand counts the port registers through
  repeaters, as the pool check of section 16 does, so it holds 590
  registers and 44 islands where it held 563 and 43; one register had
  ended 20.30 um from its island.
* The block's setup repair after the tree and at global routing aims at
  86 and 80 ps (section 13 gives 92 and 84), because the block keeps about
  28 ps of setup over its goal and no cell area.

The ECO and extraction stages read the constraints after the parasitics,
so their port budgets count from the register that sign-off chooses.
