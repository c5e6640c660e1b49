..
   ==========================================================================
   README.rst    Runs of the xre flow
   ==========================================================================

Runs
====

Each run of the flow that decided something is listed in the following
table, with its record where it has one. Timing is at SS in ``func`` with
ideal clocks until the clock tree is built, so hold figures before the
tree are not meaningful. Overflow is that of global placement until the
design is routed, and area is the cell and SRAM area from the placement
report. Run 04 gives the flow's figures at global routing, setup at SS and
hold at FF. From run 05 on, WNS and hold are sign-off's worst setup and
hold slack over both modes and all corners, overflow is that of global
routing and DRC is the router's violation count.

====  ================================  ===================  ========  ====  ========  ========  ===  ==========
Run   Record                            Stage reached        WNS       TNS   Hold      Overflow  DRC  Area (um2)
====  ================================  ===================  ========  ====  ========  ========  ===  ==========
01    ``01_first_synthesis.rst``        Synthesis            -9 ps     n/a   n/a       n/a       n/a  18,254
02    ``02_first_placement.rst``        Detailed placement   +59 ps    0     -7.9 ps   0.099     n/a  19,720
03    ``03_equivalence_check.rst``      Detailed placement   +44 ps    0     -8.0 ps   0.100     n/a  19,770
04    ``04_sram_pin_access.rst``        Global routing       +96.8 ps  0     +15.0 ps  0         n/a  20,487
05    ``05_first_routed_timing.rst``    Routed, GDS          +50.9 ps  0     +6.4 ps   0         0    20,375
06    ``05_first_routed_timing.rst``    Routed, GDS          +72.9 ps  0     +8.3 ps   0         0    20,362
07    ``05_first_routed_timing.rst``    Routed, GDS          +83.4 ps  0     +10.9 ps  0         0    20,407
08    ``06_first_signoff.rst``          Sign-off, FAIL (IR)  +83.4 ps  0     +10.9 ps  0         0    20,407
09    ``06_first_signoff.rst``          Sign-off, PASS       +82.6 ps  0     +10.3 ps  0         0    20,407
10    ``09_release_closure.rst``        Partial sign-off     +116.4    0     +10.0 ps  0         n/a  20,216
                                                             ps
11    ``09_release_closure.rst``        Partial sign-off,    +56.6 ps  0     +8.8 ps   0         1    20,205
                                        FAIL (DRC)
12    ``09_release_closure.rst``        Partial sign-off     +59.1 ps  0     +11.8 ps  0         0    20,205
13    ``09_release_closure.rst``        Sign-off, PASS,      +59.1 ps  0     +11.8 ps  0         0    20,205
                                        record
14    ``09_release_closure.rst``        Release sign-off,    +59.1 ps  0     +11.8 ps  0         0    20,205
                                        PASS
15    ``09_release_closure.rst``        Partial sign-off     +134.0    0     +13.5 ps  0         0    20,510
                                                             ps
16    ``09_release_closure.rst``        Partial sign-off,    +134.1    0     +10.4 ps  0         n/a  n/a
                                        stopped              ps
17    ``09_release_closure.rst``        Sign-off, PASS,      +134.0    0     +13.5 ps  0         0    20,510
                                        record               ps
18    ``09_release_closure.rst``        Release sign-off,    +134.0    0     +13.5 ps  0         0    20,510
                                        PASS                 ps
19    ``10_release_1_1.rst``            Routed, ECO          +94.0 ps  0     +17.8 ps  0         0    n/a
20    ``10_release_1_1.rst``            Routed, ECO          +115.3    0     +20.8 ps  0         0    n/a
                                                             ps
21    ``10_release_1_1.rst``            Routed, ECO          +132.6    0     +21.0 ps  0         0    n/a
                                                             ps
22    ``10_release_1_1.rst``            Routed, ECO          +132.2    0     +21.0 ps  0         0    n/a
                                                             ps
23    ``10_release_1_1.rst``            Routed, ECO          +95.6 ps  0     +20.7 ps  0         0    n/a
24    ``10_release_1_1.rst``            Partial sign-off     +116.0    0     +21.1 ps  0         0    20,024
                                                             ps
25    ``10_release_1_1.rst``            Routed, ECO          +116.4    0     +20.5 ps  0         0    n/a
                                                             ps
26    ``10_release_1_1.rst``            Routed, ECO          +112.5    0     +21.0 ps  0         0    n/a
                                                             ps
27    ``10_release_1_1.rst``            Sign-off, PASS,      +111.6    0     +21.0 ps  0         0    20,023
                                        record               ps
28    ``10_release_1_1.rst``            DRC, five draws,     n/a       n/a   n/a       n/a       0    n/a
                                        PASS
29    ``10_release_1_1.rst``            Release sign-off,    +111.6    0     +21.0 ps  0         0    20,023
                                        PASS                 ps
30    ``11_release_1_2.rst``            ECO change and       +112.5    0     +21.0 ps  0         0    n/a
                                        timing repair        ps
31    ``11_release_1_2.rst``            Partial sign-off of  +111.6    0     +21.0 ps  0         0    20,024
                                        the ECO              ps
32    ``11_release_1_2.rst``            DRC, LVS, views of   n/a       n/a   n/a       n/a       0    n/a
                                        the ECO
33    ``11_release_1_2.rst``            Sign-off of both,    +111.6    0     +21.0 ps  0         0    20,024
                                        PASS, record         ps
34    ``11_release_1_2.rst``            Release sign-off of  +111.6    0     +21.0 ps  0         0    20,024
                                        both, PASS           ps
35    ``12_release_2_0.rst``            Grade, sign-off,     +18.1     0     +20.8 ps  0         0    20,022
                                        FAIL (views,         ps
                                        record)
36    ``12_release_2_0.rst``            Grade, routed, ECO,  +22.2     0     +21.0 ps  0         0    n/a
                                        pins of 1.0          ps
37    ``12_release_2_0.rst``            Grade, sign-off,     +24.0     0     +21.0 ps  0         0    20,023
                                        PASS, record         ps
38    ``12_release_2_0.rst``            Release sign-off of  +24.0     0     +21.0 ps  0         0    20,023
                                        all three, PASS      ps
39    ``13_release_3_0.rst``            Trial A, global      +117.1    0     +20.5 ps  n/a       n/a  23,877
                                        routing              ps
40    ``13_release_3_0.rst``            Routed, trial        +113.3    0     +21.0 ps  n/a       0    23,860
                                        sign-off, FAIL       ps
                                        (mutants, record)
41    ``13_release_3_0.rst``            Routed, ECO, three   +102.9    0     +21.0 ps  n/a       n/a  n/a
                                        SRAM clock leads     ps
42    ``13_release_3_0.rst``            Routed, ECO          +110.7    0     +20.8 ps  n/a       0    n/a
                                                             ps
43    ``13_release_3_0.rst``            Sign-off, PASS       +101.4    0     +20.8 ps  0         0    23,919
                                                             ps
44    ``13_release_3_0.rst``            Release sign-off,    +101.4    0     +20.8 ps  0         0    23,919
                                        all four, PASS       ps
45    ``14_release_1_3.rst``            Routed, ECO, hold    +105.4    0     +17.4 ps  n/a       n/a  20,139
                                        under goal           ps
46    ``14_release_1_3.rst``            Sign-off, stopped    +107.7    0     +20.1 ps  n/a       n/a  20,139
                                        (equivalence read)   ps
47    ``14_release_1_3.rst``            Routed, second hold  +107.7    0     +21.0 ps  0         0    20,139
                                        round                ps
48    ``14_release_1_3.rst``            Routed, ECO,         +150.7    0     +21.0 ps  0         0    20,131
                                        release candidate    ps
49    ``14_release_1_3.rst``            Sign-off, FAIL       +149.5    0     +20.2 ps  0         0    20,131
                                        (record)             ps
50    ``14_release_1_3.rst``            Sign-off, PASS,      +149.5    0     +20.2 ps  0         0    20,131
                                        record               ps
51    ``14_release_1_3.rst``            Metal-only trial,    +149.5    0     +20.2 ps  n/a       0    20,131
                                        partial sign-off     ps
52    ``14_release_1_3.rst``            Release sign-off,    +149.5    0     +20.2 ps  0         0    20,131
                                        out of memory        ps
53    ``14_release_1_3.rst``            Release sign-off,    +149.5    0     +20.2 ps  0         0    20,131
                                        all five, PASS       ps
54    ``15_release_1_4.rst``            Metal-only ECO,      +117.7    0     +20.7 ps  n/a       0    20,131
                                        five attempts        ps
55    ``15_release_1_4.rst``            Sign-off, FAIL       +141.0    0     +19.2 ps  n/a       0    20,131
                                        (views, hold,        ps
                                        record)
56    ``15_release_1_4.rst``            Metal-only ECO,      +141.0    0     +20.3 ps  n/a       0    20,131
                                        hold cells, partial  ps
                                        sign-off
57    ``15_release_1_4.rst``            Sign-off, PASS,      +141.0    0     +20.3 ps  n/a       0    20,131
                                        record               ps
58    ``15_release_1_4.rst``            Power and IR of 1.1  n/a       n/a   n/a       n/a       n/a  n/a
                                        to 1.3, partial
                                        sign-off
59    ``15_release_1_4.rst``            Sign-off of 1.3,     +149.5    0     +20.2 ps  0         0    20,131
                                        memory measured,     ps
                                        FAIL (views)
60    ``15_release_1_4.rst``            Release sign-off,    +141.0    0     +20.3 ps  0         0    20,131
                                        stopped (own checks  ps
                                        order)
61    ``15_release_1_4.rst``            Release sign-off,    +141.0    0     +20.3 ps  0         0    20,131
                                        all six, PASS        ps
62    ``16_release_1_5.rst``            Routed, GDS, both    +155.7    0     +21.0 ps  0         0    20,186
                                        products (flow)      ps
63    ``16_release_1_5.rst``            Sign-off of 1.5,     +155.7    0     +16.0 ps  0         0    20,186
                                        FAIL (goals)         ps
64    ``16_release_1_5.rst``            Routed, GDS, both    +128.2    0     +21.0 ps  0         0    20,145
                                        products (flow)      ps
65    ``16_release_1_5.rst``            Sign-off of 1.5,     n/a       n/a   n/a       0         0    20,145
                                        FAIL (design),
                                        stopped
66    ``16_release_1_5.rst``            Sign-off of 1.5,     +127.9    0     +20.6 ps  0         0    20,145
                                        FAIL (faults,        ps
                                        record)
67    ``16_release_1_5.rst``            Routed, island       +128.2    0     +21.1 ps  0         0    20,150
                                        reach trial (flow)   ps
68    ``16_release_1_5.rst``            Own checks of run    n/a       n/a   n/a       n/a       n/a  n/a
                                        64, FAIL (pool,
                                        rules)
69    ``16_release_1_5.rst``            Routed, GDS, both    +128.2    0     +21.0 ps  0         0    20,145
                                        products (flow)      ps
70    ``16_release_1_5.rst``            Routed, 3.1 with     +116.9    0     +20.6 ps  0         0    n/a
                                        3.0 pins (flow),
                                        FAIL (rules)
71    ``16_release_1_5.rst``            Routed, 3.1 (flow)   +117.2    0     +20.6 ps  0         0    n/a
                                                             ps
72    ``16_release_1_5.rst``            Sign-off of 1.5,     +127.9    0     +20.6 ps  0         0    20,145
                                        record, PASS         ps
73    ``16_release_1_5.rst``            Sign-off of 3.1,     +117.0    0     +20.6 ps  0         0    23,947
                                        record, PASS         ps
74    ``16_release_1_5.rst``            Own checks of runs   n/a       n/a   n/a       n/a       n/a  n/a
                                        72 and 73, FAIL
                                        (pool, SRAM hold)
75    ``16_release_1_5.rst``            Review runs,         n/a       n/a   n/a       n/a       n/a  n/a
                                        held port
76    ``16_release_1_5.rst``            CI, 14 of 15 steps   n/a       n/a   n/a       n/a       n/a  n/a
77    ``16_release_1_5.rst``            Routed, 1.5 with     +132.4    0     +21.0 ps  0         0    20,157
                                        full demand (flow)   ps
78    ``16_release_1_5.rst``            Routed, 1.5 repair   +131.2    0     +21.0 ps  0         0    20,140
                                        margin trials        ps
                                        (flow)
79    ``16_release_1_5.rst``            Sign-off of 1.5,     +129.3    0     +20.8 ps  0         0    20,140
                                        record, PASS         ps
80    ``16_release_1_5.rst``            CI, 15 of 15 steps   n/a       n/a   n/a       n/a       n/a  n/a
81    ``16_release_1_5.rst``            Own checks of run    n/a       n/a   n/a       n/a       n/a  n/a
                                        79, PASS
82    ``16_release_1_5.rst``            Release sign-off,    +129.3    0     +20.8 ps  0         0    20,140
                                        both, PASS; own      ps
                                        checks of 3.1 FAIL
                                        (SRAM hold)
83    ``17_derivative_sram_hold.rst``   Tree stage, SRAM     n/a       n/a   n/a       n/a       n/a  n/a
                                        clock arrivals by
                                        level and cell
84    ``17_derivative_sram_hold.rst``   Tree stage, lead 58  n/a       n/a   n/a       n/a       n/a  n/a
                                        ps, FAIL (skew)
85    ``17_derivative_sram_hold.rst``   Routed, 3.1 with     +110.1    0     +20.0 ps  0         0    n/a
                                        stepped SRAM clock   ps
                                        cells (flow)
86    ``17_derivative_sram_hold.rst``   Tree stage of 1.5,   n/a       n/a   n/a       n/a       n/a  n/a
                                        byte-equal
87    ``17_derivative_sram_hold.rst``   Own checks of run    n/a       n/a   n/a       n/a       n/a  n/a
                                        85, PASS
88    ``17_derivative_sram_hold.rst``   Sign-off of 3.1,     +110.5    0     +20.1 ps  0         0    23,884
                                        record, FAIL         ps
                                        (rebuilt)
89    ``17_derivative_sram_hold.rst``   Release sign-off,    +110.5    0     +20.1 ps  0         0    23,884
                                        both, PASS; own      ps
                                        checks of both PASS
90    ``17_derivative_sram_hold.rst``   Lock check alone,    n/a       n/a   n/a       n/a       n/a  n/a
                                        both, PASS
91    ``17_derivative_sram_hold.rst``   CI, 15 of 15 steps   n/a       n/a   n/a       n/a       n/a  n/a
====  ================================  ===================  ========  ====  ========  ========  ===  ==========

Run 01's slack is an estimate of the synthesis. Runs 10 to 12, 15 and 16 ran only
some groups of the sign-off (``--only``), and the area of runs 10 to 18 is
the cell and SRAM area that sign-off reads, taps and fill aside.

Run 03 holds 41,907 placed cells (taps and SRAMs aside), of which 2.5%
are SLVT, and 10,451 scan flops in nine chains. Its netlist after global
placement was proved equal to the RTL with ``scan_en`` held at 0.

Run 09 is the build that ``make signoff`` makes from a clean state: 46,116
placed cells (taps and fill aside), 3,934 hold buffers among them,
a static IR drop of 1.40% on VDD and 1.80% on VSS, and a power of 66.7 mW
in sign-off's workload, of which the SRAMs take 40.3 mW.

A second ``make signoff`` from a clean state, with the project's own target
checks added to it, rebuilt the same layout and gave SIGNOFF PASS again
(29 checks, the record among them), with the rules report, floorplan,
scan shift, clock tree, utilization and four-state checks passing.

Run 09 was repeated from fresh clones of commits ``a3aa3b7`` and
``5d9c205`` with an empty build folder (``07_clean_checkout_signoff.rst``),
with the same figures and the same verdict.

Run 14 was a release sign-off of a first candidate, commit ``d2739b0``:
from a fresh clone with an empty build folder it gave SIGNOFF PASS with 31
checks and the same layout and figures as run 13. Runs 15 to 17 then
raised the repair margins on the global routes.

Run 18 is the release: ``make signoff SIGNOFF_ARGS=--release`` on a fresh
clone of commit ``74d6ddb`` with an empty build folder gave SIGNOFF PASS
with 31 checks and the same layout and figures as run 17, and the
project's own checks passed after it.

Runs 19 to 26 are flow runs of release 1.1. Their WNS and hold are those
of the ECO stage's own timing on the extraction that sign-off uses, which
agrees with sign-off to about 0.1 ps, and their DRC is the router's count.
Run 24 was timed by a partial sign-off (placement, slack, power). Run 27
is the whole sign-off of commit ``ebfbe4b``, with 43,467 placed cells,
1,442 hold buffers and a power of 65.4 mW, and run 28 read its layout with
five more draws of the DRC windows. Run 29 is the release: ``make signoff
SIGNOFF_ARGS=--release`` on a fresh clone of commit ``87ad3e3`` with an
empty build folder gave SIGNOFF PASS with 31 checks and the same layout
and figures as run 27, and the project's own checks passed after it.

Runs 30 to 34 are the sweep-stop ECO of release 1.2 on the final layout
of run 29's build. Run 30's WNS and hold are those of the extraction that
the repair stage makes, and runs 31 to 34 give the ECO configuration's
sign-off figures, with the area of the ECO layout. Run 33 is the whole
sign-off with ``--record`` of commit ``e540cc5``, which gave SIGNOFF PASS
for the block's configuration and the ECO's. Run 34 is the release: ``make signoff
SIGNOFF_ARGS=--release`` on a fresh clone of commit ``2fcb987`` with an
empty build folder gave SIGNOFF PASS for both at the release bars, with
the figures of run 33, and the project's own checks passed after it.

Runs 35 to 38 are the 1.3 GHz grade of release 2.0, at 769 ps. Run 35 is
the first build and its sign-off, run 36 the rebuild with the pins of
release 1.0, whose WNS and hold are those of the extraction that the ECO
stage makes, and run 37 the grade's whole sign-off with ``--record``.
Run 38 is the release: ``make signoff SIGNOFF_ARGS=--release`` on a fresh
clone of commit ``94aa5ad`` gave SIGNOFF PASS for the three
configurations at the release bars, with the figures of runs 34 and 37 (its
row gives the grade's), and the own checks passed on the three layouts.

Runs 39 to 44 are the ten-slot derivative ``xre_slots10`` of release 3.0,
at 909 ps. Run 39 is its first synthesis and the trial layouts that
decided the SRAM clocking. Its row gives trial A at global routing, with
the design area of its detailed placement. Run 40 is the first routed
build and a trial sign-off, whose area is the cell area that sign-off read
with the SRAM area of the LEF added. Run 41 tried three leads of the SRAM
clocks, and its row gives the 50 ps lead. Run 41's and run 42's WNS and
hold are those of the extraction that the ECO stage makes, and run 42 is
the derivative's final layout. Run 43 is the derivative's whole sign-off
with ``--record`` on that layout, whose area is the cell area that
sign-off read with the SRAM area of the LEF added. Run 44 is the release:
``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
``aedad59`` gave SIGNOFF PASS for the four configurations at the release
bars, with the figures of runs 34, 37 and 43 (its row gives the
derivative's), and the own checks passed on the four layouts.

Runs 45 to 51 are the spare-cell revision ``xre_spares`` of release 1.3,
at 909 ps (``14_release_1_3.rst``). Runs 45 to 48 are its builds. Their
WNS and hold are those of the extraction that the ECO stage makes, or
from run 47 on the second hold round, and their area is the cell area
counted from the final DEF with the SRAM area of the LEF added. Run 46's
sign-off was stopped when the equivalence check could not read the
netlist. Run 48 is the build of the release candidate, run 49 its
sign-off before the revision had a row in ``signoff.csv``, and run 50 its
whole sign-off with ``--record``, which gave SIGNOFF PASS. Run 51 is the
trial of the metal-only route on that build, timed by its partial
sign-off, with no cell added. Run 52 is a release run of ``83200af``
that lost the grade's and the derivative's sign-off runs when five at
once ran out of memory, and run 53 the release: ``make signoff
SIGNOFF_ARGS=--release`` on a fresh clone of commit ``4a78d1d`` gave
SIGNOFF PASS for the five configurations at the release bars, and the own
checks passed on the five layouts. Its row gives the revision's figures.

Runs 54 to 61 are the STOPPED status ECO ``xre_stop_status`` of release
1.4, a metal-only change of the 1.3 layout (``15_release_1_4.rst``).
Nothing is placed, moved or resized, so the area is that of release 1.3.
Run 54's WNS and hold are those of the ECO stage's own extraction, and the
DRC of runs 54 and 56 is the stage's rule check of the final layout. Run
55 is the first whole sign-off, on the layout of run 54. Run 56 is the
stage with the hold cells, and its row gives the slack check of sign-off
on its layout. Run 57 is the whole sign-off with ``--record`` on that
layout, which gave SIGNOFF PASS with 31 checks passed. Run 58 ran only the power and IR checks of sign-off on the final
layouts of releases 1.1, 1.2 and 1.3, to trace the IR drop of 1.3. Run 59
is a sign-off of ``xre_spares`` on the 1.3 layout whose memory was
measured. It failed only the abstract compare, because the views were not
built in its folder, and its figures equal those of run 50. Run 60, a release
run from a fresh clone of ``f1bd009``, built the six layouts with their
final DEFs byte-equal to the earlier builds and gave SIGNOFF PASS for
``xre``, but it ran the own checks of the sweep-stop ECO before that
ECO's sign-off had written the folder that they read, so they failed,
and it was stopped. Run 61, the release run from a fresh clone of
``2994b5b`` (``make signoff SIGNOFF_ARGS=--release``, six
configurations), gave SIGNOFF PASS for all six at the release bars, and
the own checks passed on all six layouts. The commits after ``2994b5b`` change only documents and run
records.

Runs 62 to 82 are the port mends of releases 1.5 (block) and 3.1
(derivative), each laid out anew (``16_release_1_5.rst``). Run 82's row
gives the block's figures; the derivative's equal those of run 73. Rows marked
"(flow)" give the figures of the flow's own extraction of the final layout,
which reads the constraints after the parasitics from run 64 on, and the
area column is the block's cells and SRAMs where the row is of the block;
the derivative's SRAMs take 15,459.3 um2. Run 78's row is the trial that
was taken, margins of 86 and 80 ps; the release note and the record give
the other three.

Runs 83 to 91 bring the derivative's hold buffers on SRAM inputs within
the limit (``17_derivative_sram_hold.rst``); run 88 failed only the
rebuilt check, because the committed timing models were still those of
the earlier layout. Run 89's row gives the derivative's figures; the
block's equal those of run 79.

``signoff.csv`` is generated, not written by hand: the sign-off run writes
it when given ``--record`` (``make signoff SIGNOFF_ARGS=--record``), and
its record check holds later runs within 2% of it.
