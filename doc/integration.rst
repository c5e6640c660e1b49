================================================================
XRE die-failure rebuild engine: integration notes
================================================================

1 Block
=======

XRE is delivered as one hardened block, ``xre``, for the controller's top
level on ASAP7. Its die is 238.842 x 159.840 um, with the core 1.08 um
inside each edge, and its outline is fixed. The block is integrated from
the views of section 2 and these notes. Figures come from the sign-off
build named in the release note, and are estimates where they rest on the
SRAMs' typical-only timing views.

2 Views
=======

The views are given in the following table. They are those of release
1.2, the layout of the sweep-stop ECO on the final layout of release 1.1,
and ``make stop-views`` writes all of them under
``build/sweep_stop/views/``. The abstract and the two timing models are
also committed under ``views/``, and sign-off holds the committed copies
equal to the rebuilt ones. Release 1.2 drops in for releases 1.1 and 1.0
unchanged. ``make check-abstract`` compares its abstract with that of
release 1.0 (``views/reference/xre_1.0.lef``), which release 1.1 also
matched, and the outline, the 735 signal pins, the 2 supply pins and the
933 M7 openings are the same. The timing models move by under 0.1 ps, and
the twelve gates of the ECO add 1.1 um2 of cell area.

==================== ==========================================================
View                 Contents
==================== ==========================================================
``xre.lef``          Abstract: signal pins, M9 supply pins, obstructions of M1
                     to M8 with the reserved M7 tracks open (committed)
``xre_slow.lib``     Timing model at SS, 0.63 V, 100 C, mode ``func``
                     (committed)
``xre_fast.lib``     Timing model at FF, mode ``func`` (committed)
``xre.gds``          Routed and filled layout with the kit's cells; the
                     SRAMs are empty cells, since the kit has no layout
``xre.v``            Final netlist with scan stitched, fill and taps removed
``xre_*.spef``       Parasitics at each corner
``xre.sdc``          Constraints of mode ``func``
==================== ==========================================================

Each timing model is written in a run of its own, so that the fast model
carries the FF clock-to-output. The models are written from the
constraints without their ``set_driving_cell`` lines, so no driving cell
is counted into their arcs. Their delay tables carry no derate: the top
must apply the block's 5% early and late derates on cells and nets to the
``xre`` instance, or its clock-to-output reads about 5% optimistic.

``make check-models`` times each model in a one-instance harness and the
flat routed block at the same corner, with the same constraints, and
compares each input's setup and hold requirement and each output's
clock-to-output port by port. The models agree with the flat block within
20 ps per port, the bound of the check. Most ports agree within 1 ps. The
APB, command, host request and egress control inputs differ by up to
12.5 ps at SS and 6.3 ps at FF, always with the model the more
pessimistic, because the model carries the router's own cell delays, which differ from the open
timer's on a few complex gates. The egress clock-to-output at FF is given
in the following table, in ps from the clock edge at the ``clk`` pin.

==============  ===========  ==========  ===========  ==========
Output          Model min    Flat min    Model max    Flat max
==============  ===========  ==========  ===========  ==========
``eg_valid``    184.1        184.2       270.0        269.8
``eg_last``     179.7        179.7       211.1        210.8
``eg_crc_ok``   181.3        181.3       212.8        212.5
``eg_data``     174.0        174.1       236.3        236.1
==============  ===========  ==========  ===========  ==========

The models give ``rst_n`` and ``presetn`` setup arcs only. The top must
treat both as asynchronous and bound their wires to one ``clk`` period,
as the block does. Ports held constant (``cmd_data[15:13]``,
``cmd_data[63:41]``, ``scan_en`` in ``func``) and the unread
``hrq_data[63:24]`` have no arcs.

3 Pins
======

Signal pins lie on the die edge, by interface, on M5 on the south and
north edges and on M4 on the west and east edges. Positions are pin
centres along the edge in um from the die's lower-left corner. The
supply pins are the M9 straps, 1.8 um wide over the whole height of the
die, every 10 um for each net. VDD straps are centred at x = 8.08 + 10n
um and VSS straps at x = 3.08 + 10n um. The tables are generated from the
routed layouts by ``make pin-table``.

.. include:: pins.rst

4 Port budgets
==============

Port delays count from the block's mean clock arrival at its registers.
The input delay is the time left to the top level to deliver an input
after the clock edge, and the output delay is the time the top level has
from the block's pin to its capturing register. The budgets of the
specification, section 8.5, are given in the following table with the
part of the period left inside the block (period - budget - setup
uncertainty). They are the same in ps in the 1.3 GHz grade (section 11),
which leaves 140 ps less inside the block on every ``clk`` port.

=================  ========  ======  ============  ============================
Interface          Budget    Clock   Left at       Left at 769 ps (release
                                     909 ps        2.0, 1.3 GHz grade)
=================  ========  ======  ============  ============================
Ingress            365 ps    clk     517 ps        377 ps
Host request       455 ps    clk     427 ps        287 ps
Command            410 ps    clk     472 ps        332 ps
Egress             410 ps    clk     472 ps        332 ps
Map update         500 ps    clk     382 ps        242 ps
APB, ``irq``       2,500 ps  pclk    2,350 ps      2,350 ps
Scan               30% of    clk,    the rest, in  the rest, with 272.7 ps on
                   period    pclk    ``shift`` at  ``clk`` in ``func``
                                     10 ns
=================  ========  ======  ============  ============================

Every input is budgeted with a BUFx4 LVT driver and every output with a
3 fF load and a 150 ps transition limit. The top level must keep its
drivers at least as strong and its loads no heavier.

5 Clocks
========

``clk`` enters at the middle of the south edge and ``pclk`` on the west
edge. The block's tree reaches every flop and all eleven SRAM clock pins.
The arrivals of the signed-off build are given in the following table, in
ps from the clock pin, as ``make check-clock-tree`` measures them with the
block's own extraction. Earliest and latest carry the 5% derates, and mean
and skew are nominal. They include the constraints' driving cell on the
clock pin (21.4 ps to the pin's loads for ``clk`` and 4.4 ps for ``pclk``
at SS), which the top replaces with its own tree. The
SRAM arrivals rest on typical-only views and are estimates.

======  ======  ========  ======  ========  ========  ========  ============
Clock   Corner  Earliest  Mean    Latest    Skew      Skew      SRAM pins
                                            derated   nominal   (nominal)
======  ======  ========  ======  ========  ========  ========  ============
clk     SS      183.8     215.0   237.6     53.8      25.0      211.7-223.4
clk     TT      134.2     159.0   177.1     42.8      19.4      156.5-166.7
clk     FF      106.3     127.6   143.7     37.4      18.1      125.1-135.5
pclk    SS      53.5      62.4    66.4      12.9      2.9
pclk    TT      39.9      46.7    49.9      10.0      2.8
pclk    FF      32.3      37.9    40.7      8.4       2.8
======  ======  ========  ======  ========  ========  ========  ============

Mode ``shift`` has the same tree and the same figures. The block's limit
is 350 ps at every flop and SRAM clock pin, with at most 80 ps of skew.

The models carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``pclk``, and the top's clock
tree builder should balance the block's clock pins with them. Where the
top annotates a latency by hand, it must use the mean arrival of the
corner (sign-off reads 216.0 ps at SS, 161.6 ps at TT and 131.4 ps at FF
for ``clk`` at its registers, and 62.2, 47.2 and 39.0 ps for ``pclk``), because the port budgets count from it.

6 Resets
========

``rst_n`` and ``presetn`` are asynchronous and active low. Each reaches
only its reset synchronizers. They must be held low for the minimum lengths
of the specification, section 3.2, with both clocks running. ``rst_n``
must be low over at least 25 rising edges of ``clk`` and 4 rising edges of
``pclk``, and ``presetn`` over at least 4 rising edges of ``pclk``. The
rule is the same in both grades. A generator timed by ``clk`` alone holds
``rst_n`` for 25 cycles at 1.1 GHz and 27 cycles at 1.3 GHz, and a low
time of 22.73 ns or more meets both rules in both grades.

7 Reserved M7 tracks
====================

Every fourth M7 track across the block is reserved for the top level. The
M7 tracks are vertical, at x = 0.016 + 0.064n um in the block's
coordinates, and the reserved ones are those with n a multiple of four, at
x = 0.016 + 0.256k um for k = 0 to 932, over the whole height of the die.
The block has no metal of its own within 0.048 um of a reserved track's
centre. The abstract leaves a 0.096 um opening centred on each reserved
track, which holds a wire of the default 0.032 um width with the minimum
spacing on both sides. The M7 obstructions carry a design rule width of
0.032 um, which is true of the block's M7 metal, so that a router takes
the minimum spacing to them and not the wide-metal spacing. The block's
clock trunks keep double spacing on M6 and M7, which the abstract does not
carry. It keeps them off the M7 tracks on either side of every reserved
track, so a top-level wire on a reserved track never runs at the minimum
spacing next to a trunk. M9 is open between the supply straps.

8 Power
=======

The supply nets are VDD and VSS on the M9 straps of section 3. The
block's own static IR drop in the signed-off build is 1.31% (9.15 mV) on
VDD and 1.34% (9.36 mV) on VSS, against a limit of 2% per rail. The drop
of the block and the drop of the top add, so the top level has 0.66% of
the 2% left under the block. These figures assume that the top feeds each net at 36
points on the M9 straps, on every second strap of the net (x = 8.08 + 20n
um for VDD and 3.08 + 20n um for VSS) and at the heights 27.7, 80.0 and
132.2 um. Fewer or more distant feeds raise the block's drop, and the
south 27 um of the block, fed only from the row at 27.7 um, is the first
to show it. The SRAM power rests on the kit's typical-only views and on
assumed figures of 2.0 mW for each accumulator SRAM and 1.0 mW for each
other SRAM, so the drop is an estimate. Sign-off reads 65.4 mW for the
block on its workload, of which the SRAMs take 40.3 mW.

9 Manufacturability rules
=========================

``make check-rules`` reports the block's four rule counts from the
routed layout and fails unless each is zero. The fourth counts trunk metal
on the M7 tracks one pitch either side of a reserved track, which the
trunks' double spacing keeps free (section 7). The counts of the
signed-off build are given in the following table.

=====================================================  ========
Count                                                  Value
=====================================================  ========
Block segments on reserved M7 tracks                   0
Clock-trunk segments below M6 outside pin access       0
Clock-trunk segments beside reserved M7 tracks         0
Instances without padding (of 7,807 listed)            0
=====================================================  ========

10 Firmware contract
====================

After a ``clk``-domain reset, firmware must not set ``CTRL.ENABLE`` until
the flash fabric has returned or cancelled every command issued before the
reset and the remap table has been reloaded (specification, section 3.5).
``WATCHDOG`` must exceed the flash read latency plus ``SLOTS`` drains of
512 cycles (4,096 in the block, 5,120 in the derivative), because the
watchdogs do not freeze while a drain waits in the queue behind another.
The flash read latency is the longest time for which the flash fabric
leaves a member that it owes without a beat: from the member's command,
or from the last beat of the member before it on the same port if that is
later, to its first beat, and between two of its beats (specification,
section 6.3). The bound is a figure of the fabric and of ``SLOTS`` alone:
it does not grow with how long egress, the map update port, the command
port or a wait for a lost member holds a port, nor with a fabric that
pauses between beats and so runs behind the schedule, as long as each
pause is within the latency. A member returned later than the latency
fails its stripe, and can fail the stripes queued behind it on its port,
the more the longer the delay (release note, section 11.4). With a fabric that answers 40 cycles after a command, 4,137
is the least value in the block and 5,161 in the derivative. Firmware
waits for ``CLK_STATE.INIT`` or the ``INIT_DONE`` interrupt after every
power-up and every ``pclk`` reset, in whatever order the resets were
released, and writes ``DEAD_DIE`` only while ``STATUS.IDLE`` is 1, which
is once the record of every drained chunk has been queued.

From release 1.2, ``CTRL`` bit 2 is ``STOP`` (specification, section 2.2).
Firmware written for release 1.1 that writes ones to the unused bits of
``CTRL`` must write 0 to bit 2 with ``START``, because a write with both
bits set starts no sweep. A stopped sweep ends with ``SWEEP_DONE`` as at
its normal end, and only the records show its last stripe.

11 Speed grade at 1.3 GHz
=========================

Release 2.0 is a speed grade of the release 1.2 function, implemented
again with ``clk`` at 769 ps (1.3 GHz) in mode ``func``. It drops into the
same top level in place of release 1.2. Its abstract is ``views/xre.lef``,
equal to that of release 1.0, so the outline, the signal pins and their
order, the supply straps and the openings on the reserved M7 tracks are
those of sections 1, 3 and 7.

The grade has its own timing models, given in the following table.
``make grade`` writes them from the grade's routed layout as the models
of section 2 are written, one corner in each session, as ``xre_slow.lib``
and ``xre_fast.lib`` under ``build/grade_1300/views/``. They are kept under
``views/`` with the names of the table, and the grade's sign-off holds
those copies equal to the rebuilt ones. The notes of section 2 on derates
and on the arcs of the reset and constant ports apply to them. The models
of release 1.2 must not be used for the grade.

========================= ==================================================
View                      Contents
========================= ==================================================
``xre_1300_slow.lib``     Timing model at SS, 0.63 V, 100 C, mode ``func``,
                          ``clk`` at 769 ps
``xre_1300_fast.lib``     Timing model at FF, mode ``func``
========================= ==================================================

The port budgets are unchanged in ps (section 4), and the APB side keeps
``pclk`` at 5 ns. The reset rule of section 6 and the firmware contract of
section 10 are unchanged.

The grade's clock tree is built as that of release 1.2 and has the same
limits (350 ps at every flop and SRAM clock pin, 80 ps of skew), but its
arrivals are those of its own layout, so the figures of section 5 do not
apply to it. The top's clock tree must allow for the grade's clock latency
as the grade's models give it, in their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``pclk``. A latency annotated
by hand must be the grade's own mean arrival at each corner, because the
port budgets count from it.

The supply pins, the feed points and the sharing of the 2% IR-drop limit
between block and top are as in section 8. The SRAM power is assumed at
2.4 mW for each accumulator SRAM and 1.2 mW for each other SRAM, the
figures of section 8 scaled to 1.3 GHz and rounded up. The block's own
drop, and so the part of the limit left to the top, is that of the
grade's sign-off build, not the figures of section 8: 1.55% on the worst
rail in the whole sign-off of the grade (run 37 of the run records), which
leaves 0.45% to the top.

12 Ten-slot derivative
======================

Release 3.0 adds the derivative ``xre_slots10``, the release 1.2 function
built with ``SLOTS`` = 10 and 13 SRAMs, with ``clk`` at 909 ps (1.1 GHz)
in mode ``func``. Its die is 261.198 x 174.960 um, and its core of
259.038 x 172.800 um lies 1.08 um inside each edge. The port list, the pin
edges and layers, the supply straps and the reserved M7 tracks follow the
rules of sections 3 and 7 across this outline. The reserved tracks are
those of section 7 with k = 0 to 1020.

The derivative's abstract and timing models are given in the following
table. ``make slots10`` writes them from the derivative's routed layout
in the same way as the views of section 2, one corner in each session,
under ``build/slots10/views/`` as ``xre.lef``, ``xre_slow.lib`` and
``xre_fast.lib``, with its GDS, netlist, parasitics and constraints. They
are kept under ``views/`` with the names of the table, and the
derivative's sign-off holds those copies equal to the rebuilt ones. They are the derivative's own and do not drop
in for the block's, and the block's views of section 2 do not serve the
derivative. Both products name the cell ``xre``, so a top level reads the
views of one of them only. The note of section 2 on derates applies to
these models.

========================= ==================================================
View                      Contents
========================= ==================================================
``xre_slots10.lef``       Abstract: signal pins, M9 supply pins, obstructions
                          of M1 to M8 with the reserved M7 tracks open
``xre_slots10_slow.lib``  Timing model at SS, 0.63 V, 100 C, mode ``func``
``xre_slots10_fast.lib``  Timing model at FF, mode ``func``
========================= ==================================================

The derivative's pins are given in section 3.2. The port budgets of
section 4 at 909 ps, the reset rule of section 6 and the firmware
contract of section 10 are the block's. The watchdog rule of section 10
counts ``SLOTS`` drains, ten in the derivative, and firmware tells the
products apart by the reset value of ``ACTIVE_SLOTS`` (specification,
section 6.5).

The arrivals of the derivative's final layout (run 42 of the run records)
are given in the following table, in ps from the clock pin, as ``make
check-clock-tree`` measures them on its layout with the block's own
extraction (``make slots10-checks``). The
columns are those of section 5, and the SRAM arrivals rest on
typical-only views and are estimates.

======  ======  ========  ======  ========  ========  ========  ============
Clock   Corner  Earliest  Mean    Latest    Skew      Skew      SRAM pins
                                            derated   nominal   (nominal)
======  ======  ========  ======  ========  ========  ========  ============
clk     SS      162.4     212.5   229.4     67.1      37.0      181.5-215.2
clk     TT      120.2     158.0   174.5     54.3      32.2      134.1-159.5
clk     FF      95.8      127.8   144.9     49.2      31.5      106.5-128.4
pclk    SS      65.8      78.3    79.0      13.2      1.8
pclk    TT      49.2      58.5    59.1      10.0      1.4
pclk    FF      39.5      47.1    47.9      8.4       1.6
======  ======  ========  ======  ========  ========  ========  ============

The limits are those of the block, 350 ps at every flop and SRAM clock
pin and 80 ps of skew. The worst clock slew is 74.1 ps at SS. The SRAMs
are clocked ahead of their flops by buffers of their own, so the SRAM
pins arrive earlier, against the registers, than in the block. The
models carry the tree in their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``pclk``. A latency annotated by hand must be the derivative's own mean
arrival at each corner, because the port budgets count from it.

The supply pins are the M9 straps of section 3, 26 for each net across
the derivative's die. The feeds of section 8 stop short of its east and
north edges and do not apply. The derivative's IR drop assumes that the
top feeds each net at 52 points, on every second strap of the net in four
rows, as given in the following table.

=====  ==========================================  ===================================  =====
Net    Columns (x)                                 Rows (y)                             Feeds
=====  ==========================================  ===================================  =====
VDD    13, at 8.08 + 20n um, 8.08 to 248.08 um     4, at 27.7, 67.6, 107.5, 147.3 um    52
VSS    13, at 3.08 + 20n um, 3.08 to 243.08 um     4, at 27.7, 67.6, 107.5, 147.3 um    52
=====  ==========================================  ===================================  =====

The host queue and the map queue reach beyond the feed rows and have the
denser grid. The SRAM power is assumed at 2.0 mW for each accumulator
SRAM and 1.0 mW for each other SRAM, 10 x 2.0 + 3 x 1.0 = 23 mW, so the
drop is an estimate. The derivative's own drop is 1.32% on the worst
rail (VSS, 0.95% on VDD) in its whole sign-off (run 43 of the run
records), worst in the south-west corner by the host queue, which leaves
0.68% of the 2% limit to the top level, since the drops add.

13 Spare-cell revision
======================

Release 1.3 is the spare-cell revision ``xre_spares``, the release 1.2
function built again with ``clk`` at 909 ps and 43 islands of spare cells,
so that the next fix can be made in metal only. It drops into the same
top level in place of release 1.2. Its abstract is ``views/xre.lef``,
equal to that of release 1.0, and the pins, port budgets, resets,
reserved M7 tracks, supply pins and firmware contract are those of
sections 3 to 10. Its timing models are its own, written as those of
section 2, and the models of release 1.2 must not be used for it.

========================= ==================================================
View                      Contents
========================= ==================================================
``xre_spares_slow.lib``   Timing model at SS, 0.63 V, 100 C, mode ``func``
``xre_spares_fast.lib``   Timing model at FF, mode ``func``
========================= ==================================================

Sign-off reads the mean ``clk`` arrival at the registers as 222.7 ps at
SS, 167.4 ps at TT and 136.8 ps at FF, and the ``pclk`` arrival as 71.1,
53.7 and 43.8 ps (run 50 of the run records). A latency annotated by hand
must use these. With the feeds and the SRAM power of section 8, the
block's own drop is 1.78% on VDD and 1.61% on VSS, worst at the leaf
buffer ``clkbuf_leaf_0_clk`` (40.8, 43.5 um). It is an estimate, and it
leaves 0.22% of the 2% limit to the top level.

The notes below are for the next fix, made in metal only on the routed
database of the release build (``build/spares/final/xre.def``).

13.1 Islands
------------

The islands are ``spare_00`` to ``spare_42``, numbered by height and then
from west to east. The global placement stage lists the lower-left
corner of each island's box, in die coordinates, and the clock of its
``flop_b`` in ``build/spares/place_global/spares.rpt``. The islands are
given by region in the following table.

==============================  ===========================================  ==========================
Region                          Islands                                      Place
==============================  ===========================================  ==========================
South band                      ``spare_00`` to ``spare_15``                 y 1.1 to 37.8 um, 00 to 03
                                                                             on the south edge
Shared channel 0                ``spare_20``, ``spare_24``, ``spare_28``     x 40.3 um
Shared channel 1                ``spare_21``                                 x 87.7 um
Shared channel 2                ``spare_19``                                 x 135.2 um
Shared channel 3                ``spare_18``, ``spare_27``                   x 182.6 um
West end column and pocket      ``spare_17``, ``spare_23``, ``spare_26``     x 1.2 um, and above the
                                                                             remap table
East end column and pocket      ``spare_16``, ``spare_22``, ``spare_25``     x 215.3 to 230.0 um
North band                      ``spare_29`` to ``spare_42``                 y 128.5 to 156.6 um
==============================  ===========================================  ==========================

Every ``flop_a`` is on ``clk``. The ``flop_b`` of ``spare_17``,
``spare_23``, ``spare_26``, ``spare_28``, ``spare_30``, ``spare_32`` and
``spare_35`` is on ``pclk``, and every other ``flop_b`` on ``clk``.

Each island holds 19 cells named ``spare_<nn>_<role>`` on two abutting
rows, from west to east as follows. The masters and sizes are given in
the floorplan and constraints, section 16.3.

* Row A: ``tie_lo``, ``inv_a``, ``inv_b``, ``nand_a``, ``xnor``,
  ``flop_a``, ``delay``, ``nand_b``, ``nor_a``, ``nor_b``, ``buf``.
* Row B: ``tie_hi``, ``and``, ``aoi``, ``xor``, ``flop_b``, ``ao``,
  ``oai``, ``or``.

The logic is LVT, the delay cell is the RVT HB2xp67, and the flops are
RVT SDFHx1 scan flops. All 817 cells are fixed.

13.2 Ties and flops
-------------------

Every input of an island is held by one of its two tie nets, and the
logic outputs are open. ``spare_<nn>_low``, driven by ``tie_lo``, holds D
of both flops and every input of row A, the delay cell's included.
``spare_<nn>_high``, driven by ``tie_hi``, holds every input of the row B
logic. A fix takes the inputs that it uses off their tie net and leaves
the rest, which keep their level. A NOR2 or XNOR2 with one input left low
inverts the other, and a NAND2 gives a constant 1. An AND2 with one input
left high buffers the other, an XOR2 inverts it and an OR2 gives a
constant 1. OAI22 with one pair left high is a NOR2 of the other pair,
but AOI22 and AO22 with a pair left high give a constant, so one input of
their unused pair must be moved to the low net of row A.

The logic, delay and tie cells and the tie nets are dont_touch, and the
flops are not, so that the tree builder takes them as sinks. The DEF
carries no dont_touch, so a stage that reads the DEF must set it again,
as the final step of the metal-only stage does. A spare flop has SE on
``scan_en``, SI and QN on its chain, and CLK on the root net of its
clock, on an ungated leaf. A fix moves D alone and keeps the flop on its
chain. The flop has no reset, so a fix that needs one gates D with a
spare AND2 or NOR2.

13.3 Route of a fix
-------------------

``flow/eco_metal.tcl`` makes the change, and ``scripts/def_splice.py``
prunes and splices the DEF between its sessions. ``make spares-trial`` is
the template of a fix. It runs the stage on the final layout in five
steps, writes the GDS and a sign-off configuration of its own under
``build/spares/trial``, and signs off the frozen layers, equivalence,
slack, routing, DRC and LVS. The steps are given in the following table.

==========  ===================================================================
Step        What it does
==========  ===================================================================
change      Counts the rule violations of the start, records the worst path
            through each load, takes the spares' inputs off their tie nets
            and puts the pair between the net and the load
prune       Removes the M1 to M4 pieces that served only a cut pin, then the
            dead ends, and keeps the remaining pins of each net joined
route       Holds every other net as special wiring in a scratch session and
            routes each new branch to a scratch pin on an old M2 to M4 wire
            of its net, on M2 to M4
splice      Copies the new wiring into the pruned DEF and stops on any new
            wiring above M4
final       Sets dont_touch on the spare logic, ties and tie nets again,
            writes the database, and checks that the rule violations have not
            risen and that the wiring has no fault
==========  ===================================================================

The change list ``ECO_CHANGES`` holds entries separated by commas. Each
entry is a load pin and the two spare inverters put in front of it, the
one on the net's side first, as in the trial's list::

    _49374_/B1 spare_28_inv_a spare_24_inv_a, _56026_/A3 spare_15_inv_a spare_08_inv_a

The change step takes only free spare inverters (one input, output open).
A fix with another spare gate needs the change step extended, while the
prune, route, splice and final steps take any new nets. The new nets of
entry n are ``eco<n>_inverted`` and ``eco<n>_restored``, and its branch is
``eco<n>_branch`` in the scratch session. The stage's reports are
``eco_metal.rpt`` (costs, slack, rule and wiring counts),
``eco_metal_drc.rpt`` (the scratch route), ``start_drc.rpt`` and
``final_drc.rpt``.

A fix's sign-off configuration includes ``signoff/xre_spares.limits.toml``
and ``signoff/xre_block.toml``, carries the fix's own goals, and freezes
everything but M1 to M4 and the vias up to V4 with the following table.

::

    [frozen]
    start  = "build/spares/final/xre.def"
    keep   = ["base_layers", "clock_tree", "pins", "outline"]
    layers = ["M5", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
    reason = "a metal-only change through spare cells changes M1 to M4 and vias up to V4"

13.4 Layers of a fix
--------------------

The layers that a typical fix changes are given in the following table.

==============  ==========================================================
Layers          In a fix
==============  ==========================================================
M1              Pin access only, through vias, with no wire, because an M1
                jog on a cell pin broke rule V0.M1.AUX.3
M2 to M4        New wires of the branches, and pieces removed at cut pins
VIA12 to VIA34  New and removed vias
V4              Only onto existing M5 wire of the branch's own net, which
                the stage does not implement yet
M5 to M9        Kept, with the vias V5 to V8, the clock trunks and the
                reserved M7 tracks
==============  ==========================================================

M3 is the only vertical layer of a fix, so every branch that runs north
or south needs a free M3 track.

13.5 Cost of a spare
--------------------

The floorplan and constraints, section 16.4, give the setup cost at SS of
one spare of each master at 10, 20 and 30 um, and the hold that the delay
cell, the buffer or the inverter pair gains at FF. The costs measured in
the trial (run 51 of the run records) are given in the following table,
from the stage's own extraction.

====================  ======  ========  ================  ================
Spare                 Change  To load   Cell, wire at SS  Cell, wire at FF
====================  ======  ========  ================  ================
``spare_28_inv_a``    1       28.2 um   57.4, 4.7 ps      26.0, 4.7 ps
``spare_24_inv_a``    1       32.7 um   59.0, 4.5 ps      26.9, 4.6 ps
``spare_15_inv_a``    2       31.7 um   77.3, 4.6 ps      35.7, 4.7 ps
``spare_08_inv_a``    2       33.2 um   58.0, 3.8 ps      26.2, 3.9 ps
====================  ======  ========  ================  ================

An inverter at 28 to 33 um thus costs 62 to 82 ps at SS with its wire,
against 91.3 ps in the plan's table for an INVx1 at 30 um with the old
driver and the register's setup time. The old driver takes 1 to 2 ps more
for the branch. The pairs add 128.0 and 145.6 ps at their loads at SS, 14
to 16% of the period, and 63.2 and 71.7 ps at FF. The worst setup
slack of each class in release 1.3 is +149.5 ps on the ports, +163.6 ps
on ``other`` ends, +174.5 ps on the CRC, +177.2 ps on the crossbar,
+213.4 ps on SRAM writes and +227.7 ps on the gather
(``runs/paths/spares/setup_margin.txt``). Hold at FF has 0.17 ps over its
goal of +20 ps on the ingress path from ``ing1_data[17]``, and a new
short path needs the island's delay cell.

13.6 Pitfalls
-------------

The trial and the development of the stage found the following hazards.

* Names. The change list names cells and nets of one build, and every
  rebuild renames nets. The stage stops with "not found" or "not a free
  spare inverter" on a stale list, and the entries must be picked again.
* Reach. M1 to M4 are blocked over the SRAMs, so an island within the
  Manhattan bound can be out of reach behind a macro. Island 26 lies 28.6
  um from channel 0 but behind bank 0. Spares are picked with a route
  around the macros in mind.
* Far-end cells. The bounds are measured to the island's box, and the
  cells at the row ends lie up to 4.1 um beyond it.
* Cut pin under its own net's M2 wire. Pruning then frees only the
  VIA12, the M2 track over the pin stays taken and the router finds the
  new net hemmed in. The stage stops, and another load or spare must be
  taken. Two crossbar loads failed so.
* Loads of a net on M5 to M7. Cutting the load leaves a VIA45 whose M4
  pad stands alone, and the stage joins the branch at that pad, so the
  M5 to M7 wire is reused. A new V4 onto a passing M5 wire is not
  implemented.
* Two-pin nets. When the cut load is a net's only load, the net loses all
  its M1 to M4 wiring and is routed anew from its driver to the first
  spare.
* Scratch pins. The ends of a scratch pin break line-end rules next to
  other wires in the scratch session. The stage counts those violations
  apart, and the rule check of the whole final layout decides.
* Net names. A new net must not take the name of a cell, because sign-off
  then cannot read the netlist. The tie nets were renamed for that
  reason.
* Thin hold. Sign-off reads the worst hold path, from an ingress port,
  0.8 ps worse than the flow's extraction, so a fix near the ingress
  registers is judged by sign-off alone.

14 Release 1.4
==============

Release 1.4 is ``xre_stop_status``, the routed layout of release 1.3 with
``STATUS.STOPPED`` added as a metal-only ECO through its spare cells. It
drops into the same top level in place of release 1.3. Its abstract is
``views/xre.lef``, and the pins, port budgets, resets, reserved M7 tracks,
supply pins and feeds are those of sections 3 to 9. Its timing models,
given in the following table, are its own and are written as those of
section 2. The models of release 1.3 must not be used for it.

============================== ==================================================
View                           Contents
============================== ==================================================
``xre_stop_status_slow.lib``   Timing model at SS, 0.63 V, 100 C, mode ``func``
``xre_stop_status_fast.lib``   Timing model at FF, mode ``func``
============================== ==================================================

The ECO's wiring moved the ``clk`` sink from which sign-off counts the
port budgets. At FF it is now ``g_bank[2].u_bank.xor_word[103]/CLK`` at
125.4 ps, where release 1.3 used
``g_ingress[2].u_ingress.queue_data[216]/CLK`` at 126.3 ps (run 55 of the
run records). A latency annotated by hand must therefore be that of
release 1.4's own sign-off in run 57, not the figures of section 13.

14.1 Firmware
-------------

``STATUS`` bit 3 is ``STOPPED`` (specification, sections 2.2 and 7.2). It
reads 1 when the sweep was stopped by ``CTRL.STOP`` with a stripe of its
range left unstarted. It is set by the ``STOP`` write itself, so it also
reads 1 while the stopped sweep drains. The events that set, clear and
keep it are given in the following table.

===========================================================  ==========
Event                                                        STOPPED
===========================================================  ==========
``CTRL`` write with ``STOP`` that leaves a sweep stripe      set
unstarted after the write's ``clk`` cycle, whatever
``START`` and ``ENABLE`` are in the write
``CTRL`` write that starts a sweep, one without stripes      cleared
included
``clk`` reset                                                cleared
``STOP`` in the cycle in which ``SWEEP_LAST`` starts, or     kept
while no sweep is busy, or after the last stripe has
started, or a second ``STOP``
``START`` that is ignored (``SWEEP_BUSY`` 1 or ``ENABLE``    kept
0)
Writes of other registers, ``pclk`` reset                    kept
===========================================================  ==========

When ``IRQ_STATUS.SWEEP_DONE`` is set, firmware reads ``STATUS``. With
``STOPPED`` at 0 the sweep rebuilt every stripe from ``SWEEP_FIRST`` to
``SWEEP_LAST``. With ``STOPPED`` at 1 it ended early, and the last record
of the sweep (the highest stripe with the host bit at 0) names the last
stripe rebuilt. To resume, firmware writes ``SWEEP_FIRST`` as that stripe
plus 1, keeps ``SWEEP_LAST`` and writes ``CTRL`` with ``START`` and
``ENABLE`` set and ``STOP`` clear (0x3). A stopped sweep that gave no
record is resumed at its own ``SWEEP_FIRST``, which a ``STOP`` leaves
unchanged. A stripe that starts in the write's own cycle counts as
started, so the bit always agrees with the records once the sweep has
drained. A new value is seen by every ``STATUS`` read
in a later access, and the write that starts the next sweep clears it.

A ``clk`` reset ends a busy sweep without ``SWEEP_DONE``, as in section
10, and ``STOPPED`` reads 0 once the ``clk`` domain is initialized again.
The records then show which stripes were rebuilt. Products without
release 1.4 (releases 1.0 to 1.3, 2.0 and 3.0) read bit 3 as 0, so
firmware that also runs on them must tell a stopped sweep from the
records alone. Remap reads are not affected. Every entry reads exactly as
stored whatever ``STOPPED`` is, REMAP[16n+1] (0x404 + 64n) included,
whose address bits [5:2] equal those of ``STATUS``.

14.2 Mask shop
--------------

Release 1.4 changes six mask layers of release 1.3: M2, V1, V2, M3, V3
and M4. Every other layer, the base layers, M1, V0, V4 and M5 to M9 with
their vias, is reused from release 1.3 byte for byte. The mask check
compares the 42 layers of the two GDS files and finds no polygon of them
changed, and it fails on any change outside M2 to M4 and V1 to V3. Its
figures on the layout of run 54 are given in the following table, and
the own checks after run 57 found the same six layers changed on the
final layout.

=========  ===================  =============
Layer      Differing polygons   Area
=========  ===================  =============
M2         319                  0.32 um2
V1         83
V2         123
M3         443                  4.06 um2
V3         171
M4         254                  3.50 um2
=========  ===================  =============

The GDS of release 1.4 is ``build/stop_status/final/xre.gds``, which
``make status`` writes from the routed database of release 1.3
(``build/spares/final``). The SRAMs are empty
cells in it, as in section 2.

14.3 Next fix
-------------

The change of release 1.4 used 16 spares in six islands, and 801 of the
817 remain. The set group of ``STOPPED`` took island 14 and its read group
island 23, and the four delay cells for hold came from islands 01, 04, 08
and 09. The other 37 islands are untouched. The spares left in the used
islands are given in the following table.

==============  ==========================  ==========================================
Island          Used                        Left
==============  ==========================  ==========================================
14              ``nor_a``, ``or``,          ``tie_lo``, ``tie_hi``, ``inv_a``,
                ``and``, ``nor_b``,         ``inv_b``, ``buf``, ``nand_a``,
                ``ao``, ``flop_a``          ``nand_b``, ``xor``, ``xnor``, ``aoi``,
                                            ``oai``, ``flop_b``, ``delay``
23              ``or``, ``nor_a``,          ``tie_lo``, ``tie_hi``, ``inv_a``,
                ``nand_a``, ``nand_b``,     ``inv_b``, ``buf``, ``and``, ``xor``,
                ``nor_b``, ``ao``           ``xnor``, ``aoi``, ``oai``, ``flop_a``,
                                            ``flop_b``, ``delay``
01, 04, 08, 09  ``delay``                   the other 18 cells of each
==============  ==========================  ==========================================

The ``flop_b`` of island 23 is on ``pclk`` (section 13.1). The ``aoi`` of
island 14 has a neighbouring net's M2 wire over its A1 pin (y 36.018 to
36.036 um), and the router found no access point to it in run 54. The
tie nets of the six used islands were routed anew on M2 to M4, and their
unused cells keep their levels.

A fix is made in the stage and with the change list format of release
1.4, with ``eco/stop_status/change.tsv`` and
``eco/stop_status/points.tsv`` as the example. The points file names each
point of the change once, found in the routed netlist by the register's
RTL name (``output`` for its QN, ``data`` for its D net), by a port's
net (``port``), or by its function of register states in the D cone of a
named register (``function``). Copies of a point behind buffers and
inverter pairs are found too, and the stage takes the nearest copy with
a piece of wire of 0.6 um or more. Each line of the change list gives a
spare gate (``gate``, the group, the role, the new output net and its
inputs as ``PIN=SOURCE``), a spare flop (``flop``, with its existing QN
net), or a load that the change moves (``load``, the instance or
``port:NAME``, the pin and the new net). A source is a point, a new net of
the list, or the island's tie net (``low``, ``high``). The stage chooses
each group's island by the summed Manhattan distance to its pins and
writes ``plan.tsv`` and ``spares_used.tsv``, which the net check and the
pool check read. The following lines are from the release 1.4 change
list, with its tabs shown as spaces::

    gate  set   nor_a   status_stop_pending  A=pending_n  B=sweep_left
    flop  set   flop_a  stopped_n            D=status_next
    load  read  u_cdc.read_data_q[3]  D      status_read_data

A new load joins its net below M5, on that net's own M2 to M4 wire near
the spare, at a pad of a via that no other shape of the net covers or in
the middle of a wire stretch. The join must be clear of the shapes of
third nets. No load joins a net on M5 or above, and no VIA45 is added or
removed, because sign-off reads a via on both of its layers and M5 is
frozen. A net with no clear join and
no wire above M4 is routed anew on M2 to M4 with its new pins, as are the
tie nets of every used island. A 2-2 gate takes one net on both pins of a
pair, so that no tie wire is left over the pins of a used cell.

The hold at FF of the input ports is a trap for every fix. The port
budgets count from the ``clk`` sink nearest the mean clock arrival. The
wiring of an ECO adds a little load to the clock leaf nets that it passes
(up to 0.2 fF in release 1.4), the mean moves, and the reference can step
to another register's clock pin, about 0.9 ps away at FF. Every ``clk``
input port then gains or loses that much hold at once. In release 1.4
four ends fell to +19.2 to +19.8 ps, under the goal of +20 ps, and took
delay cells (release note, section 10.4). A next fix should expect to
close input-port hold again with delay cells, timed by sign-off. A delay
cell in front of a D pin whose logic also lies on a port's setup path can
break that setup. Such an end takes the cell on the port's net instead,
as the host request end did, so that every cell load of the net moves
behind it.

14.4 Power and IR share
-----------------------

Release 1.4 keeps the power grid and the placement of release 1.3, so it
carries the drop of release 1.3: 1.78% (12.43 mV) on VDD and 1.61% (11.28
mV) on VSS, both worst at the leaf buffer ``clkbuf_leaf_0_clk`` (40.82,
43.47 um) at the west mouth of shared channel 0. The IR check of release
1.4's own sign-off passes in run 57, and these figures of release 1.3
stand for it. The VDD drop leaves 0.22 points of the 2%
limit to the top level, against 0.69 points in release 1.2. The figures
rest on the feeds and SRAM power of section 8 and are estimates.

The cause was traced in run 58. The power grid is byte-equal in releases
1.1, 1.2 and 1.3. The rows of channel 0 run from x = 40.122 to 48.006 um,
and the 5.4 um pitch of the M5 straps puts only one VDD and VSS pair
inside them (44.772 and 44.580 um). The west 4.65 um of every row is
therefore fed only along the M1 and M2 rails, at about 28 ohm/um.
Channel 3 has a stub of 5.18 um on its east side. The fresh clock tree of
release 1.3 placed ``clkbuf_leaf_0_clk`` (BUFx16f, 49.5 uA) 3.95 um from
the via column, where release 1.2 had a register of 1.6 uA. Its net
carries 34.3 fF against 12.0 fF in release 1.2. The rail falls from 6.87
mV at the via to 12.43 mV at the buffer and carries 51.7 uA. The split of
the drop at the buffer's point is given in the following table (VDD, mV).

=====================================================  =============  ================
Part of the path                                       Release 1.2    Release 1.3, 1.4
=====================================================  =============  ================
Top grid, to the M5 strap                              5.4            5.6
V2 to V4 stack onto the rail, about 20 ohm             0.50 (24.7     1.27 (62.7 uA)
                                                       uA)
M1 and M2 rail from the via to the point, 3.95 um      0.26 (6.0 uA)  5.56 (51.7 uA)
Total                                                  6.16           12.43
=====================================================  =============  ================

The current of the region hardly changed (545 and 555 uA within 10 um),
and no spare island lies within 10 um of the point. The tree of release
1.3 has 410 clock buffers against 354, and which input of its build moved
the tree was not traced.

The next base-layer revision should put an M5 VDD and VSS strap pair
within about 1.5 um of each end of every channel row segment, that is at
the west edge of channel 0 (VDD at 40.572 um, VSS at 40.380 um) and at
the east edge of channel 3 (about 189.95 um), with V2 to V4 stacks onto
every rail and V5 onto the M6 straps. A what-if on a copy of the 1.3
database gave 1.31% on VDD (9.18 mV, worst back at the remap table) and
1.31% on VSS. This is an estimate, and the straps were not checked for
DRC or against the M5 signal wiring of the channels. It would leave the
top level 0.69 points on either rail again. Keeping clock buffers of BUFx12 and larger
out of the first 3 um of the open channel ends is a weaker fix that
protects only the cells that it names. As a rule of thumb, a cell of
current I at a distance d from the straps adds about 28 ohm/um x I x d on
the rail, so a 50 uA buffer at 1.5 um adds about 2.1 mV.

15 Releases 1.5 and 3.1
=======================

Release 1.5 of the block (``xre_rel15``) and release 3.1 of the
derivative (``xre_slots10_rel31``) mend four faults seen at the ports
(release note, section 11). Each is laid out anew, so the clock tree,
placement and routing are new, but each keeps the outline, pins and
abstract of its product: the block drops into the top level of releases
1.0 to 1.4 with ``views/xre.lef``, and the derivative into that of
release 3.0 with ``views/xre_slots10.lef``. The reserved M7 tracks, supply
pins and feeds are those of sections 3 to 9 and 12. The timing models,
given in the following table, are their own and are written as those of
section 2; the models of earlier releases must not be used for them.

==================================== ==================================================
View                                 Contents
==================================== ==================================================
``xre_rel15_slow.lib``               Block 1.5: timing model at SS, 0.63 V, 100 C, ``func``
``xre_rel15_fast.lib``               Block 1.5: timing model at FF, ``func``
``xre_slots10_rel31_slow.lib``       Derivative 3.1: timing model at SS, ``func``
``xre_slots10_rel31_fast.lib``       Derivative 3.1: timing model at FF, ``func``
==================================== ==================================================

The block's SRAM clock pins are now lifted as in the derivative (section
12), so its SRAMs are clocked up to 58 ps ahead of the latest register.
The derivative's SRAM clock buffers take slower cells before a lower
level, so its SRAMs are clocked up to 54 ps ahead (floorplan, section
18). The port budgets count from the ``clk`` sink nearest the mean clock
arrival of each layout, which for release 1.5 is
``u_hostq.out_stripe[22]/CLK`` at 140.4 ps at FF and
``g_bank[0].u_bank.result_q[46]/CLK`` at 231.6 ps at SS (run 79 of the run
records), and for release 3.1 ``g_bank[1].u_bank.xor_row[2]/CLK`` at
129.0 ps at FF (its early arrival in the hold check) and
``g_bank[9].u_bank.input_word[84]/CLK`` at 244.7 ps at SS (its late
arrival in the setup check, run 88). The timing models of release 3.1 are those of the
layout of commit ``e3a0dfb``; the models of the derivative's layout of
commit ``13428f3`` must not be used with it. A latency annotated by hand must be that of the release's own
sign-off.

15.1 Firmware
-------------

What firmware sees changes in four places (specification, sections 2.2,
3.4, 6.3 and 7.2; interface description, section 2):

* ``WATCHDOG`` must exceed the flash read latency plus ``SLOTS`` drains
  of 512 cycles, with the latency as section 10 defines it. A stall of
  egress or of the map update port, a held command, or a lost member no
  longer fails the healthy stripes behind it, however long it lasts.
* ``STATUS.IDLE`` reads 1 only once the record of the last drained chunk
  is in the map update queue, and ``CHUNK_COUNT`` then counts it.
  ``DEAD_DIE`` written while ``IDLE`` is 1 never reaches a record of an
  earlier chunk.
* ``IRQ_STATUS.CLK_RESET`` and ``INIT_DONE`` are set after every
  power-up, whatever the order in which ``rst_n`` and ``presetn`` are
  released, and after every ``pclk`` reset alone. After a ``pclk`` reset,
  an access to a ``clk`` register or remap entry whose setup cycle ends at
  or before the fourth rising ``pclk`` edge after ``presetn`` rises ends
  with ``apb_pslverr`` (interface description, section 2): firmware waits
  for ``CLK_STATE.INIT`` or ``INIT_DONE`` first. ``CLK_RESET`` alone does
  not tell a ``clk`` reset from a ``pclk`` reset; ``CTRL.ENABLE`` at 0 and
  the configuration at its reset values do.
* A ``CTRL`` write with ``ENABLE`` 0 (0x0, 0x4, 0x6) lets no stripe start
  after the cycle in which it is performed, and a write that starts a
  sweep lets none start in the two cycles after it.

Firmware written for releases 1.4 and 3.0 runs unchanged, except that a
handler which treated ``CLK_RESET`` as proof of a ``clk`` reset now also
sees it after a ``pclk`` reset.

15.2 Spare cells of release 1.5
-------------------------------

The block keeps spare islands by the rules of release 1.3, placed anew;
none is used. Its demand now counts the port registers through
repeaters, as the pool check does, which gives 44 islands of 19 cells
(836 cells), one more than release 1.3, and every port, CRC and row point
within its reach (section 13).
