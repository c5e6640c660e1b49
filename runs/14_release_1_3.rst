..
   ==========================================================================
   14_release_1_3.rst    The spare-cell revision xre_spares, release 1.3
   ==========================================================================

14 Release 1.3
==============

Release 1.3 is the spare-cell revision ``xre_spares``. It builds the
release 1.2 function again from synthesis to GDS at 909 ps, in the
outline, pins and abstract of release 1.0, and places islands of spare
cells after global placement, so that the next fix can be made in metal
only. Its RTL is a copy of ``rtl/`` with ``eco/sweep_stop/rtl.patch`` and
``eco/sweep_stop/bench.patch`` applied by make under
``build/spares/src``. It is built under ``build/spares``, where the stage
scripts read ``flow/spares.tcl`` after ``flow/settings.tcl``, and signed
off by ``signoff/xre_spares.toml``. The plan is section 16 of the
floorplan and constraints document and its review is section 6 of the
design review. Runs 45 to 48 are the revision's builds, runs 49 and 50
the sign-offs of the build of run 48, run 51 the trial of the
metal-only route on that build, and runs 52 and 53 the release runs.

1 One flow for five layouts
---------------------------

``flow/spare_cells.tcl`` creates the islands. The global placement stage
sources it between placement and the scan stitch when the setting
``spare_islands`` is 1. The block's settings hold 0, and
``flow/spares.tcl`` sets 1 and the pins of release 1.0. The other changes
of the flow and its checks are the following.

* ``scripts/check_spares.tcl`` checks the pool: island contents, the
  distance bounds for each flop domain, ties, chains and clocks, and the
  identity of every spare since its creation. ``make check-spares`` runs
  it on the final layout and ``make check-spares-placed`` on the legalized
  placement, and six bad inputs in ``tests/cases`` each make it fail on
  its own item (``make check-spares-cases``).
* The tie nets of an island are named ``spare_<nn>_low`` and
  ``spare_<nn>_high``, apart from the tie cells (section 4).
* The revision's routed ECO is followed by a second hold round, the stage
  ``eco_hold`` (section 4).
* ``scripts/hold_buffers.tcl`` no longer counts the islands' buffers and
  delay cells as hold buffers (section 7).
* ``make signoff`` builds, signs off and checks five layouts side by side,
  the revision on cores 12 to 14. CI gains the steps ``spares_flow``,
  ``spares_pool``, ``spares_early`` and ``spares_equivalence``.
* ``flow/eco_metal.tcl`` with ``scripts/def_splice.py`` is the metal-only
  ECO stage, and ``make spares-trial`` runs it (section 8).

The final DEFs of releases 1.1, 1.2, 2.0 and 3.0 were rebuilt after all
these changes, at 4 and 2 threads, and stayed byte-equal to those of the
release build of release 3.0, as given in the following table. The 1.1
block was also rebuilt with the changed flow at 4 threads during run 48,
with the same hash.

=============================  =======  ====================  ======================
Final DEF                      Release  Before the changes    After the last change
=============================  =======  ====================  ======================
``build/flow/final``           1.1      ``52413a42...6fe2``   ``52413a42...6fe2``
``build/sweep_stop/final``     1.2      ``125d1879...a248``   ``125d1879...a248``
``build/grade_1300/final``     2.0      ``8a1b7464...cd2e``   ``8a1b7464...cd2e``
``build/slots10/final``        3.0      ``5762105c...ac93``   ``5762105c...ac93``
=============================  =======  ====================  ======================

The full hashes are
``52413a42132c7935804b4ac2d743b5aa99e26eca574c2ea41a5bb8b786c66fe2``,
``125d187903ed2517eb5b9bda060029a1e948e729ebacedf70ae81c0ff65ba248``,
``8a1b7464489221c72bef375cce84976e4d820b7232fd4c869fac636f8247cd2e`` and
``5762105c6e8a91ded3a901111591ef228057baf467051e8f415301519c32ac93``.

2 Synthesis and first build (run 45)
------------------------------------

Synthesis of the patched copy at 909 ps counted 37,313 cells, 10,793 of
them registers, and its estimate of the layout missed the clock by 40 ps
on the reset fan-out to ``map_valid``. Sign-off's size check later
counted 37,302 synthesized cells, as for release 1.2.

Run 45 is the first build, of commit ``320f431`` at 8 threads. The cover
first took design reaches of 26 um for the rows and 16 um for the port
and CRC registers, and then 28 and 18 um. It placed 46 islands of 18
cells, 828 cells and 104.63 um2 in all, two of them with a ``pclk`` flop.
The demand was 9,846 row points, 524 port registers, 32 CRC registers and
112 ``pclk`` registers. A port register was then one that a south or
north data port reaches through repeaters alone. After the tree the 10,782
``clk`` sinks arrived at 230.6 to 250.9 ps, a skew of 20.3 ps, and
``pclk`` had 114 sinks (estimates of the tree stage).

The ECO stage raised setup and hold as given in the following table, but
hold stayed under the goal of +20 ps.

=======================  ======================  ============
Figure                   Routed, before the ECO  Final
=======================  ======================  ============
Setup slack, SS          +86.4 ps                +105.4 ps
Hold slack, FF           +12.9 ps                +17.4 ps
=======================  ======================  ============

The miss is at D of ``g_ingress[1].u_ingress.in_data[29]``. The ECO stage
read that end at +21.58 ps on the routed parasitics, above its margin of
21 ps, and left it. The stage's incremental detailed route then rerouted
the two-pin net ``net5272`` (``input5272``, BUFx2, to ``hold9302``,
HB3xp67), which the repair had not touched. The net and the end changed
as given in the following table.

================================  ===================  ===================
Figure                            Before the reroute   After the reroute
================================  ===================  ===================
Capacitance of ``net5272``        4.94 fF              3.39 fF
Delay of ``hold9302``, FF         38.28 ps             34.95 ps
Hold slack of ``in_data[29]``     +21.58 ps            +17.37 ps
================================  ===================  ===================

After the ECO only three ends lay under 21 ps, at +17.37, +20.61 and
+20.84 ps. The fix is a second hold round on the routed ECO and its
extraction (section 4).

The final layout holds 7,489.03 um2 of cells, counted from its DEF with
the LEF sizes, taps, fill and SRAMs aside. The same count gives 7,372.65
um2 for the final DEF of release 1.1, which is sign-off's figure for it.

The first version of the pool check measured each flop domain's bound to
the spare flop itself. It found 6 registers 0.08 to 1.24 um beyond their
bound, because the flops stood at the west end of their islands. Run 45
was not signed off.

3 Islands revised (run 46)
--------------------------

Run 46 builds commits ``c42fde6`` and ``85ea5f0`` at 8 threads, with the
following changes.

* The flops stand in the middle of their rows.
* After the cover, an island whose every point another island also
  serves is dropped, the last chosen first. This took the cover from 47
  islands to 43 before the ``pclk`` registers were covered.
* A port register is one within two cells of a data port, the host
  request port included (567 registers).
* A domain's bound is measured to the box of an island that holds a flop
  of that domain.

With a design reach of 28 um for the port registers the cover gave 41
islands, and with 22 um 45. The reach stayed at 18 um. The two builds
compare as given in the following table, with the flow's extraction of
the final layout.

==============================  ==================  ==================
Figure                          Run 45              Run 46
==============================  ==================  ==================
Islands, with a ``pclk`` flop   46, 2               43, 2
Spare cells and their area      828, 104.63 um2     774, 97.80 um2
Port registers of the cover     524                 567
Setup slack, SS                 +105.4 ps           +107.7 ps
Hold slack, FF                  +17.4 ps            +20.1 ps
Cell area                       7,489.03 um2        7,488.51 um2
==============================  ==================  ==================

The two ``pclk`` islands are ``spare_23`` and ``spare_28``. Chains 0 to 7
hold 1,344 or 1,345 flops and chain 8 holds 100, 10,857 scan flops in
all, of which 86 are spares (84 on ``clk``, 2 on ``pclk``). The restitch
cut consecutive flops on different leaves from 4,577 to 353 and those in
different gate domains from 978 to 8. The tree stage added 1,147 hold
buffers, global routing 147, and the ECO 197 (101 on SRAM inputs, 85 on
scan paths, 2 on port paths and 9 elsewhere), with 10 cells resized and
414 nets rerouted.

The pool check passed on the final layout, with rows at 29.13 um at
worst, port registers at 19.28 um (``g_ingress[1].u_ingress.ready_q``),
CRC registers at 16.58 um, ``clk`` registers at 28.00 um from a ``clk``
flop (19.28 um for the port and CRC registers) and ``pclk`` registers at
28.21 um from a ``pclk`` flop. The six bad inputs failed the check each on
its own item (``island_missing_cell``, ``island_too_far``,
``pclk_flops_on_clk``, ``input_untied``, ``flop_gated``, ``moved``).
``make spares-equivalence`` proved the netlist of global placement equal
to the RTL copy in 15 s, with ``scan_en`` at 0 and no exception for the
spare cells. The floorplan check and the ``func`` and ``shift``
constraint checks of CI passed on the placement.

A whole sign-off of this build was stopped at the grid check, because the
equivalence check could not read the netlist::

    Cannot add cell `\spare_00_tie_hi' because a signal with the same name was already created

Each tie net carried the name of its tie cell, and a netlist cannot hold
a wire and a cell of one name. The size, design, coverage, placement and
grid checks had passed by then. The run gave no verdict.

4 Tie nets and a second hold round (run 47)
-------------------------------------------

Commit ``abe52b6`` names the tie nets ``spare_<nn>_low`` and
``spare_<nn>_high``, and commit ``9493d52`` adds the stage ``eco_hold``.
It runs the ECO repair once more on the routed ECO and its extraction.
Run 47 builds both under ``build/spares2`` at 4 threads on cores 8 to 11.
The first ECO round gave setup +107.7 ps and hold +20.1 ps, as the 8-thread
build of run 46 did. The second round reported the following lines.

::

    before  fast  setup   252.6 ps,     0 ends under 102.0    hold    19.9 ps,     1 ends under 21.0
    buffers on port paths                 1
    nets rerouted                         2
    routing violations                    0
    fast  setup   256.9 ps  hold    21.0 ps

The round's figures are given in the following table.

=========================  ==============  ==================
Figure                     ECO             Second hold round
=========================  ==============  ==================
Setup slack, SS            +107.7 ps       +107.7 ps
Hold slack, FF             +20.1 ps        +21.0 ps
Ends under 21 ps at FF     1               0
Cell area                  7,488.51 um2    7,488.57 um2
=========================  ==============  ==================

The spares stay at 97.80 um2. Run 47 was not signed off. The new net
names were read by the sign-offs of runs 49 and 50.

5 Islands with a delay cell (run 48)
------------------------------------

Commit ``3ec5aab`` takes the fixes of findings R2, R4 and R5 of the
review. Each island gains an RVT delay cell (HB2xp67) on its low tie net,
the XOR2, XNOR2 and AO22 stand beside the flops, and every island within
28 um of a ``pclk`` register carries a ``pclk`` flop. An island holds 19
cells, from west to east as follows.

* Row A (4.320 um): ``tie_lo``, ``inv_a``, ``inv_b``, ``nand_a``,
  ``xnor``, ``flop_a``, ``delay``, ``nand_b``, ``nor_a``, ``nor_b``,
  ``buf``.
* Row B (4.374 um): ``tie_hi``, ``and``, ``aoi``, ``xor``, ``flop_b``,
  ``ao``, ``oai``, ``or``.

Run 48 builds it under ``build/spares`` at 8 threads. The islands stand
at the 43 places of run 46. The global placement stage reported the
following lines.

::

    spare demand: 9846 row points, 567 port registers, 32 CRC registers, 112 pclk registers
    spare islands: 43, 817 cells, 100.94 um2, 7 with a pclk flop

The ``pclk`` islands are ``spare_17``, ``spare_23``, ``spare_26``,
``spare_28``, ``spare_30``, ``spare_32`` and ``spare_35``, in the west
column, channel 0 and the north-west. After the tree the ``clk`` sinks
arrived at 229.7 to 244.7 ps, a skew of 15.0 ps, and the ``pclk`` sinks at
73.6 to 76.7 ps (estimates of the tree stage). The ECO added 167 buffers
(87 on SRAM inputs, 74 on scan paths, 6 elsewhere), resized 4 cells and
rerouted 342 nets with no violation. The second hold round found no end
under its margin::

    before  fast  setup   252.0 ps,     0 ends under 102.0    hold    21.0 ps,     0 ends under 21.0
    nothing to repair

The builds of runs 47 and 48 compare as given in the following table,
with the flow's extraction of the final layout. The hold buffers are
those of the tree stage, global routing, the ECO and the second hold
round, and the cells one Vt slower those of the leakage recovery after
global routing.

======================================  ====================  ====================
Figure                                  Run 47                Run 48
======================================  ====================  ====================
Cells of an island                      18                    19
Islands with a ``pclk`` flop            2                     7
Spare cells and their area              774, 97.80 um2        817, 100.94 um2
Spare flops on ``clk`` and ``pclk``     84, 2                 79, 7
Flops of chains 0 to 7, chain 8         1,344 to 1,345, 100   1,344, 105
``clk`` and ``pclk`` sinks              10,776, 114           10,771, 119
Hold buffers, tree to second round      1,147, 147, 197, 1    1,135, 80, 167, 0
Cells one Vt slower                     1,302                 2,190
Worst setup at global routing           +88.2 ps              +114.3 ps
Setup slack, SS                         +107.7 ps             +150.7 ps
Hold slack, FF                          +21.0 ps              +21.0 ps
Cell area                               7,488.57 um2          7,481.01 um2
======================================  ====================  ====================

The islands take 3.14 um2 more and the hold buffers fewer, so the cell
area falls by 7.56 um2. Setup at SS rose by 43.0 ps against run 47, from
global routing on. The cause was not traced.

6 Sign-off without a record row (run 49)
----------------------------------------

``signoff run signoff/xre_spares.toml`` on the build of run 48, on cores 0
to 7, passed 30 checks and failed only the record check, because
``runs/signoff.csv`` had no row for the revision yet::

    runs/signoff.csv has no row for xre_spares: run once with --record, and commit it

Its figures are given in the following table.

================================  ====================================================
Figure                            Run 49
================================  ====================================================
Setup slack, ``func``             +149.5 ps SS (``hrq_valid`` to
                                  ``u_hostq.ready_q``), +232.3 ps TT, +266.9 ps FF
                                  (to ``map_valid``, +275.0 ps into registers)
Setup slack, ``shift``, SS        +6.27 ns (to ``scan_out[8]``), +6.51 ns into
                                  registers
Hold slack, ``func``              +20.2 ps FF (``ing1_data[17]`` to
                                  ``g_ingress[1].u_ingress.in_data[17]``), +40.3
                                  ps SS, +29.9 ps TT
Cell area, die, core              7,481 um2, 38,177 um2, 37,320 um2
Power on the workload, TT         65.832 mW (goal at most 66.3 mW)
Wire length                       442,510 um
Synthesized cells                 37,302
Timed endpoints, exceptions       46,396, 10 (360 endpoints excepted)
Rates                             4,097, 4,099 and 4,099 cycles per chunk
Equivalence, RTL check            6 of 6 with ``scan_en`` at 0, pass with 32 of
                                  34,034 compare points (``crc_q`` bits) on random
                                  cycles
Mutants, coverage, gate runs      pass, pass, 24 of 24
DRC, LVS, IR                      pass
================================  ====================================================

The flow's extraction read hold +21.0 ps at FF. Sign-off reads the worst
hold path, from the ingress port ``ing1_data[17]``, 0.8 ps worse, and the
difference lies in the port's clock reference. Hold therefore keeps 0.17
ps over its goal of +20 ps.

``make spares-checks`` ran on cores 8 to 11 on the same layout and exited
0. The pool check reported the following lines.

::

    ok    islands: 43, 817 cells, 100.94 um2
    ok    row points within 30.0 um of an island: 81744 measured, worst 29.13 um at (48.01, 55.22)
    ok    port registers within 20.0 um of an island: 590 measured, worst 19.28 um at g_ingress\[1\].u_ingress.ready_q$_SDFF_PP0_
    ok    CRC registers within 20.0 um of an island: 32 measured, worst 16.55 um at u_egress.crc_q\[11\]$_SDFFE_PP1P_
    ok    clk registers within 30.0 um of an island with a clk flop: 10059 measured, worst 28.00 um at g_bank\[6\].u_bank.xor_word\[82\]$_DFFE_PP_
    ok    clk port and CRC registers within 20.0 um of an island with a clk flop: 622 measured, worst 19.28 um at g_ingress\[1\].u_ingress.ready_q$_SDFF_PP0_
    ok    pclk registers within 30.0 um of an island with a pclk flop: 112 measured, worst 28.21 um at u_cdc.u_clk_running_sync.capture_q$_DFF_P_
    ok    ties: 1462 inputs on their own island's tie nets, 645 logic outputs open
    ok    flops: scan enable, chains and ungated leaves (79 on clk, 7 on pclk)
    ok    identity: 817 spare cells as created, fixed
    SPARES CHECK PASSED

The other own checks gave the following figures.

* Rules: 0 segments on the 933 reserved M7 tracks, 0 trunk segments below
  M6 outside pin access or beside the reserved tracks, and every one of
  the 7,804 listed instances padded.
* Utilization: 50.1% at the start (6,030 um2 of cells and 12,650 um2 of
  SRAMs), 53.9% at the end, and SLVT 1.8% of 44,182 cells. The floorplan
  check passed.
* Abstract: 933 of 933 reserved tracks open and 737 pins, 735 signal and
  2 supply pins as in release 1.0.
* Timing models: within 14.6 ps of the flat block at SS (APB setup) and
  7.0 ps at FF (host request hold).
* Clock tree at SS in ``func``: all 10,771 ``clk`` sinks at 191.9 ps
  earliest and 243.4 ps latest with the derates, a derated skew of 51.4 ps
  and a nominal skew of 18.9 ps, the SRAMs at 237.9 ps latest, and
  ``pclk`` at 76.2 ps latest with 14.7 ps of skew. At FF the latest
  ``clk`` arrival is 149.2 ps with 35.8 ps of skew. The worst clock slew
  is 68.2 ps at SS.
* Scan shift through 9 of 9 chains and 10,857 scan flops. The stop runs
  passed 18 of 18 on the RTL copy and 54 of 54 on the netlist from three
  random starts, and the four-state run passed.
* Hold buffers: 1,468 against 3,500, with 672 on SRAM inputs against 708.
  Section 7 corrects the first count.

7 Whole sign-off with --record (run 50)
---------------------------------------

``signoff run signoff/xre_spares.toml --record -j 8 --out
build/signoff_record/xre_spares`` ran on the same build on cores 0 to 7
and ended with the following lines.

::

    16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xre_spares: 30 passed; not applicable: frozen, antenna, levels, record

``runs/signoff.csv`` gained the 16 rows of ``xre_spares``. The goals and
limits are met as given in the following table, against release 1.2 (run
34).

================================  ==================  ==============  ==============
Figure                            Goal or limit       Release 1.2     Run 50
================================  ==================  ==============  ==============
Setup slack, SS, ``func``         at least +100 ps    +111.6 ps       +149.5 ps
Hold slack, FF                    at least +20 ps     +21.0 ps        +20.2 ps
Cell area                         at most 7,500 um2   7,373.8 um2     7,481.0 um2
Power on the workload, TT         at most 66.3 mW     65.395 mW       65.832 mW
Die area                          at most 38,300 um2  38,176.5 um2    38,176.5 um2
Static IR drop, worst rail        at most 2%          1.34%           1.78% (VDD)
Placed cells                      about 50,000        43,479          44,182
Timed endpoints                                       46,224          46,396
Wire length                                           444,460 um      442,513 um
================================  ==================  ==============  ==============

The worst drop lies at the leaf buffer ``clkbuf_leaf_0_clk`` (40.8, 43.5
um), with 1.61% on VSS at the same place. It rests on the typical-only
SRAM views and the assumed SRAM power, so it is an estimate, and its rise
from release 1.2 was not traced.

The hold buffer check had counted the islands' 86 buffers and delay cells
as hold buffers. ``scripts/hold_buffers.tcl`` now skips the ``spare_``
cells and counts 1,382 (672 on SRAM inputs, 303 on scan inputs, 364 on
port inputs, none on port outputs and 43 others), against limits of 3,500
and 708.

``make paths`` on the build wrote the worst setup path of each class
(``runs/paths/spares/setup_margin.txt``). They are given in the following
table against those of release 1.2 (plan, section 16.4).

===========  ===========  ===========
Class        Release 1.2  Run 50
===========  ===========  ===========
Ports        +111.6 ps    +149.5 ps
Other        +127.9 ps    +163.6 ps
CRC          +132.9 ps    +174.5 ps
Crossbar     +171.4 ps    +177.2 ps
SRAM write   +179.6 ps    +213.4 ps
Gather       +222.6 ps    +227.7 ps
===========  ===========  ===========

The worst port path is ``hrq_valid`` to ``u_hostq.ready_q`` in both.

8 Metal-only route trial (run 51)
---------------------------------

``make spares-trial FLOW_CPUS=12-14 FLOW_THREADS=3`` ran the metal-only
ECO stage on the routed database of run 48, into ``build/spares/trial``.
The stage runs three sessions of the layout tool (change, route and
final), with ``scripts/def_splice.py`` pruning and splicing the DEF
between them. The change step puts two spare inverters in front of a
load. The prune step removes the M1 to M4 pieces that served only the
cut pins. The route step holds every other net as special wiring in a
scratch session and routes the new branches on M2 to M4. The splice step
copies them into the final DEF. The two changes are given in the
following table, with Manhattan distances between the pins.

======  ==============================  ===============  ===================  ===================  ========
Change  Net of the load                 Load             First spare          Second spare         Branch
======  ==============================  ===============  ===================  ===================  ========
1       ``net3676``, 26 pins in the     ``_49374_/B1``   ``spare_28_inv_a``   ``spare_24_inv_a``   3.82 um,
        shared channel of pair 0, on                                                               on M3
        M2 to M4
2       ``_07916_``, crossbar bit       ``_56026_/A3``   ``spare_15_inv_a``   ``spare_08_inv_a``   0.76 um,
        ``u_xbar.held_data[418]``,                                                                 on M4
        10.6 um on M5, 15.3 um on M6,
        1.9 um on M7
======  ==============================  ===============  ===================  ===================  ========

The stage's report (``eco/reports/eco_metal.rpt``) gave the following
lines, from its own extraction before and after the change.

::

    change corner spare                         cell ps  wire ps  load um   driver    total    slack
    1   slow  spare_28_inv_a                   57.4      4.7    28.15      2.1    128.0    485.8
    1   slow  spare_24_inv_a                   59.0      4.5    32.65      2.1    128.0    485.8
    2   slow  spare_15_inv_a                   77.3      4.6    31.71      0.8    145.6    362.6
    2   slow  spare_08_inv_a                   58.0      3.8    33.15      0.8    145.6    362.6
    slow  setup   147.7 ps  hold    41.1 ps
    fast  setup   254.0 ps  hold    20.7 ps
    rule violations: 0 at the start, 0 after the change
    wiring faults: 0

At FF the pairs add 63.2 and 71.7 ps at their loads. The route step
joined each branch to a wire of its old net, near the first spare::

    join net3676 on the M3 wire at 44316 117774 44334 117874, 3.82 um from spare_28_inv_a/A, not clear
    join _07916_ on the M4 wire at 146112 37152 146212 37176, 0.76 um from spare_15_inv_a/A, not clear
    violations of the new wiring: 0, at scratch pins' ends: 2

For neither join was a place clear of other shapes for two pitches
within 2 um of the nearest one (``not clear``). The two violations lie at the ends of the scratch
pin of change 2, which the real wire does not have, and the rule check of
the whole final layout found none.
The trial's sign-off (``--only frozen,equiv,slack,routing,drc,lvs``, on
its own configuration with the ``[frozen]`` table of the plan) printed
the following lines.

::

    PASS  frozen       13 of 13 items passed, 138 s
    PASS  lvs          7 of 7 items passed, 223 s
    PASS  equiv        6 of 6 items passed, 408 s
    PASS  slack        42 of 42 items passed, 490 s
    PASS  routing      6 of 6 items passed, 558 s
    PASS  drc          3 of 3 items passed, 1301 s
    figures: wire_length_um=4.4265e+05 period_ns=0.909 setup_slack_ns=0.14954 hold_slack_ns=0.020192
    SIGNOFF PARTIAL xre_spares_trial (not signed off): 6 passed; not run: lock, design, bench, ...

Every ``[frozen]`` item reported no change: base layers, clock tree, pins,
outline, and M5 to M9 and V5 to V8. No cell was added, removed, resized
or moved, and 10 nets were rerouted. The DRC deck read 77 of the die's
384 windows and found no marker beyond the 40,689 in the rules that stock
blocks break, the count of run 50. The changed nets are given in the
following table, from a comparison of the start and trial DEFs. The tie
nets are ``spare_28_low``, ``spare_24_low``, ``spare_15_low`` and
``spare_08_low``, and the new nets ``eco1_inverted``, ``eco1_restored``,
``eco2_inverted`` and ``eco2_restored``.

================  ========================  ============================================
Nets              Removed                   Added
================  ========================  ============================================
``net3676``       M2 2, VIA23 1, VIA12 1    M2 1, M3 1, M4 1, VIA34 2, VIA23 1, VIA12 1
``_07916_``       M2 1, VIA23 1, VIA12 1    M2 1, M3 1, VIA34 1, VIA23 1, VIA12 1
Four tie nets     VIA12 1 each              none
Four new nets     none                      M2 3 to 5, M3 8 to 11, M4 5 to 9, VIA12 2,
                                            VIA23 4 to 8, VIA34 10 to 18 each
================  ========================  ============================================

No wire above M4 changed, and no new V4 was needed. The worst paths do
not pass through the change, so sign-off's worst slack is the same before
and after, as given in the following table.

======  ============  ===========  ===========  ==========
Corner  Setup before  Setup after  Hold before  Hold after
======  ============  ===========  ===========  ==========
SS      +149.5 ps     +149.5 ps    +40.3 ps     +40.3 ps
FF      +266.9 ps     +266.9 ps    +20.2 ps     +20.2 ps
======  ============  ===========  ===========  ==========

The plan puts an INVx1 at 30 um at 91.3 ps of setup at SS, with its
wires, the old driver's added delay and the register's setup time
(section 16.4). Each spare measured 62 to 82 ps of cell and wire delay at
28 to 33 um, and the old drivers took 0.8 and 2.1 ps more. The 77.3 ps of
``spare_15_inv_a`` probably comes from a slower input slew at the end of
the crossbar net's branch, which was not measured apart.

The stage was developed on copies of the release 3.0 block, with four
islands of a tie cell and an inverter on filler sites, and on earlier
1.3 builds. The following variants failed there.

* A branch routed as part of its old net, with the old pins cut off,
  left short and minimum-area violations at the old pins after 34 rounds.
  With the old pins kept, the router laid a second route over the held
  one.
* A gap of one pitch in the held wire beside the scratch pin left a
  spacing violation against the branch. Two pitches left none.
* The splice first left an overlap, where branch wire lay on the old
  wire, and a dead end inside a via pad off its centre. Both are now
  handled in the splice.
* Two crossbar loads (``_56190_/B2``, ``_55742_/B2``) failed, because the
  old net's M2 wire ran over the cut pin. Pruning removes only the VIA12
  there, the M2 track stays taken, and the new net found no clean access.

Islands behind an SRAM are out of reach below M5, because M1 to M4 are
blocked over the macros. Island 26 lies 28.6 um from channel 0 but
behind bank 0, so the trial's spares were picked with a route around the
macros. A load cut from a net on M5 to M7 left a VIA45 whose M4 pad stood
alone, and that pad served as the join. A new V4 onto a passing M5
segment is not implemented.

The bench, power, IR, antenna and the other sign-off checks were not run
on the trial, which its partial verdict lists. Its change list names cells
and nets of the build of run 48 and must be picked again after any
rebuild.

9 Release Runs
--------------

9.1 Run 52: Release Sign-off, Out of Memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
``83200af`` with an empty build folder and an empty ``signoff/pending``.
The five layouts were built side by side in 25 minutes, and their final
DEFs hashed as given in the following table.

=========================  ====================================================================
Layout                     Final DEF, sha256
=========================  ====================================================================
1.1 block                  ``52413a42132c7935804b4ac2d743b5aa99e26eca574c2ea41a5bb8b786c66fe2``
1.2 ECO                    ``125d187903ed2517eb5b9bda060029a1e948e729ebacedf70ae81c0ff65ba248``
2.0 grade                  ``8a1b7464489221c72bef375cce84976e4d820b7232fd4c869fac636f8247cd2e``
3.0 derivative             ``5762105c6e8a91ded3a901111591ef228057baf467051e8f415301519c32ac93``
1.3 spare-cell revision    ``d515c3cbfc8637df0bcdfceb7ed961efb04ef3e67356488cf8cf4976a2466f8f``
=========================  ====================================================================

The first four equal those of release 3.0, and the fifth equals the
build of run 48, made at eight threads where this one ran three.

The five sign-off runs then started side by side, three cores each. Two
to three minutes in, the machine ran out of memory, and the kernel killed
two of them::

    Out of memory: Killed process 24374 (python3) total-vm:9984004kB, anon-rss:7053572kB
    Out of memory: Killed process 24373 (python3) total-vm:11682548kB, anon-rss:8696104kB

At that moment five sign-off processes held 7.5 to 9.8 GB each and twelve
timer sessions 1 to 2.4 GB each, against 47 GB. The runs of ``xre_1300``
and ``xre_slots10`` stopped after their first checks without a verdict.
The other three ran to the end at the release bars:

::

    SIGNOFF PASS xre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS xre_sweep_stop: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS xre_spares: 31 passed; not applicable: frozen, antenna, levels

The run was stopped during the own checks. Release 3.0's run had four
sign-off runs side by side, which fit. ``make signoff`` now runs the same
four side by side and then the revision's sign-off, beside the own checks
of the five layouts, which need far less memory (commit ``4a78d1d``).

9.2 Run 53: Release Sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release`` ran again on a fresh clone of
commit ``4a78d1d``, with an empty build folder and an empty
``signoff/pending``. The five layouts were built side by side, and their
final DEFs hashed as in run 52. Four sign-off runs then went side by
side, and the revision's followed beside the own checks of the five
layouts. No process ran out of memory. The run took 121 minutes and
ended with these lines::

    SIGNOFF PASS xre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS xre_sweep_stop: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS xre_1300: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS xre_slots10: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS xre_spares: 31 passed; not applicable: frozen, antenna, levels
    own checks block: PASS
    own checks stop: PASS
    own checks grade: PASS
    own checks slots10: PASS
    own checks spares: PASS

The revision's figures equal those of run 50 (setup +149.5 ps at SS, hold
+20.2 ps at FF, 7,481.0 um2 of cells, 65.83 mW), and its record check
held them against ``runs/signoff.csv``. The metal-only trial is not part
of ``make signoff`` and was not run again.
