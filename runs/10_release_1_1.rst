..
   ==========================================================================
   10_release_1_1.rst    Hold fixed at its cause, ECO stage, release 1.1
   ==========================================================================

10 Release 1.1
==============

Runs 19 to 29 moved the hold fix of release 1.0 to its cause and
recovered the area, with the RTL, the outline, the pins and the reserved
tracks unchanged. Release 1.0 held 8,104 hold buffers (618.7 um2), 5,962
of them on scan connections, because the chains were stitched by location
in bands across the die and an LVT scan flop leaves its neighbour only
about 20 ps of hold at FF. Runs 19 to 26 are flow runs, timed on the
extraction that the ECO stage makes (the same tool, rules and DEF as
sign-off's, whose total capacitance equals sign-off's to 0.01 pF), so
their figures are those of sign-off to about 0.1 ps but are not sign-off
results.

1 Estimate errors
-----------------

``make margins`` timed every endpoint of the 1.0 netlist with placement
estimates, global-route estimates, the router's own extraction and
sign-off's extraction (``paths/1.0/margins.txt``). The median errors
against sign-off set the margins of each stage, given in the following
table. Near-critical setup ends are those within 300 ps at sign-off.

=================  =====================  ==================  ===========
Stage              Estimate               Median error        Margin
=================  =====================  ==================  ===========
Clock tree         placement              setup -7.9 ps,      setup 92 ps,
                                          hold +0.6 ps        hold 21 ps
Global route       global route           setup -15.8 ps,     setup 84 ps,
                                          hold +0.7 ps        hold 21 ps
ECO                sign-off's extraction  0.1 ps              setup 102 ps,
                                                              hold 21 ps
=================  =====================  ==================  ===========

A negative error is a pessimistic estimate. The margin is the release
goal (setup 100 ps, hold 20 ps) less or plus the median error, so about
half of the spread is left to the next stage. The router's own extraction
read 8.2% more capacitance than sign-off's, so the ECO does not use it.
The spread is wide at the SRAM pins (global route 99th percentile +13.9
ps) and at the clock-gate enables (placement down to -75.9 ps).

2 Runs
------

Restitch and ECO (run 19). The scan chains were restitched after the clock
tree (``flow/scan_restitch.tcl``), the trunks got double spacing, hold
repair padded only the ends under its margin, and the new ECO stage
repaired the routed layout. The margins were still those of 1.0 (15 and
20 ps). The restitch removed the scan hold buffers that skew had caused,
but not those of the same leaf. Of the same-leaf connections that 1.0
left without a buffer, sign-off read a median of +23.3 ps and a worst of
+15.9 ps (``paths/1.0/scan_hold.txt``). What decides a connection is the
launching flop's load, not its leaf. The run took 9,845 hold buffers
(2,266 at the tree, 5,279 at global route, 2,300 in the ECO), and the
ECO's hold repair, which did not yet keep the setup margin, took setup
from +132.8 to +94.0 ps. Taken back.

RVT scan flops (run 20). The RVT scan flop's clock-to-QN at FF is 6 to 7
ps later than the LVT one's, with the same footprint, and its SI hold
constraint 2 to 3 ps larger. With scan flops in RVT the hold buffers fell
to 2,203, at setup +115.3 ps and hold +20.8 ps. Placement's repair picks
RVT for most scan flops once the cells are allowed (10,537 of 10,771), and
setup repair returns late ones to LVT.

Margins from the estimate errors (runs 21 and 22). With the margins of
section 1, run 21 took 2,298 hold buffers at setup +132.6 ps and hold
+21.0 ps. Run 21 also ran ``repair_timing -recover_power`` with a setup
margin of 117 ps after setup repair, and run 22 left it out. The area
differed by 9 um2 in the flow's report. Trials of the command on the same
database are given in the following table (global-route estimates).

==================================  ===========  ===========  ==========
Recovery                            Setup, SS    Area change  Leakage SS
==================================  ===========  ===========  ==========
None                                +129.0 ps    0            1.67 mW
``-recover_power 100``              +11.7 ps     -17 um2      1.52 mW
``-recover_power 100``, margin 60   +110.9 ps    -2 um2       1.66 mW
``-recover_power 100``, margin 117  +129.0 ps    0 (taken     1.67 mW
                                                 back)
==================================  ===========  ===========  ==========

The cells are at their smallest already, and the command gave nothing
back while it kept the setup goal, so it is not used.

Delay cells (runs 23 and 24). At FF the kit's RVT delay cells HB1xp67 to
HB4xp67 give 1.5 to 2 times a buffer's delay for the same area (HB1xp67
17.9 ps in 0.058 um2, BUFx2 14.4 ps in 0.073 um2, at 1.44 fF). Allowed
for hold repair alone, they took the count to 1,594 and the area down by
71 um2, with no router violation (run 23). The ECO's hold repair there
took setup from +128.5 to +95.6 ps, so hold repair now keeps each stage's
setup margin (run 24): 1,450 hold buffers, setup +116.3 ps, hold +21.0
ps. A partial sign-off of run 24 (placement, slack, power, goals) read
the following. The goals check stopped on the rate goals, whose bench
was not run.

::

   PASS  placement    4 of 4 items passed, 139 s
   PASS  slack        42 of 42 items passed, 200 s
   PASS  power        4 of 4 items passed, 380 s
   figures: die_area_um2=38177 core_area_um2=37320 cell_area_um2=7373.3 power_mw=65.444
            period_ns=0.909 setup_slack_ns=0.11598 hold_slack_ns=0.02105

Leakage recovery and ECO margin (run 25). After setup repair on the
global routes, every logic cell whose paths all keep over 250 ps at SS
goes one Vt slower, and the swaps are taken back if the worst setup slack
falls. It moved 1,314 cells with no change to the worst setup slack, and
the estimate of leakage at SS fell from 1.64 to 1.60 mW (about 2%). With
it, hold ended at +20.5 ps, because the ECO's incremental routes moved
ends it had repaired to 21 ps. An ECO hold margin of 22 ps gave +21.9 ps
but 2,231 hold buffers instead of 1,447, because the ends that the
earlier stages had left at 21 to 22 ps all took one. Taken back.

Trunk spacing (run 26). Double spacing on every layer for the trunk nets
kept them off the tracks beside the reserved ones, but pushed one trunk's
M6 access 1.2 um from its pin onto M4 and M5, and the rules check failed
on 11 segments (0.58 um). With double spacing on M6 and M7 only the four
counts are 0, setup is +112.5 ps and hold +21.0 ps, with 1,442 hold
buffers.

3 Sign-off
----------

Whole sign-off (run 27). ``make signoff SIGNOFF_ARGS=--record`` on
commit ``ebfbe4b`` rebuilt the block from an empty build folder and
renewed ``signoff.csv``. The project's own checks passed after it.

::

   PASS  slack        42 of 42 items passed, 188 s
   PASS  power        4 of 4 items passed, 514 s
   PASS  drc          3 of 3 items passed, 612 s
   PASS  ir           2 of 2 items passed, 654 s
         drop/VDD: 1.3066 % (at most 2), 9.15 mV at u_walker.u_remap.u_ram (15.196, 83.808)
         drop/VSS: 1.337 % (at most 2), 9.36 mV at clkbuf_leaf_29_clk (4.266, 21.6)
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... cell_area_um2=7372.7 power_mw=65.395 setup_slack_ns=0.11164 hold_slack_ns=0.021021
   SIGNOFF PASS xre: 30 passed; not applicable: frozen, antenna, levels, record
   ok    1442 hold buffers, limit 3500
   HOLD BUFFER CHECK PASSED: build/flow/final/xre.def

DRC draws (run 28). Sign-off's deck reads 77 of the die's 384 windows at
each run. On the layout of run 27 the drc check ran with five other draws
(``--seed`` 1 to 5, each with its own ``--out``), with the verdicts in
the following table. Which windows each draw read was not compared, so
the six draws are not known to cover the whole die.

=====  ========  ============================  ================
Seed   Verdict   Markers in stock rules        Time
=====  ========  ============================  ================
1      PASS      40,917                        762 s
2      PASS      38,922                        726 s
3      PASS      40,852                        761 s
4      PASS      41,987                        695 s
5      PASS      41,790                        743 s
=====  ========  ============================  ================

Release sign-off (run 29). ``make signoff SIGNOFF_ARGS=--release`` on a
fresh clone of commit ``87ad3e3`` with an empty build folder and
``signoff/pending`` empty rebuilt the same layout and figures as run 27,
and the project's own checks passed after it.

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=7372.7 wire_length_um=4.4418e+05 power_mw=65.395 period_ns=0.909
            setup_slack_ns=0.11164 hold_slack_ns=0.021021
   SIGNOFF PASS xre: 31 passed; not applicable: frozen, antenna, levels
   RULES CHECK PASSED
   FLOORPLAN CHECK PASSED
   SCAN CHECK PASSED
   ABSTRACT COMPARISON PASSED
   MODEL CHECK PASSED
   HOLD BUFFER CHECK PASSED: build/flow/final/xre.def

4 Before and after
------------------

The figures of releases 1.0 (run 17) and 1.1 (run 27) are given in the
following table.

====================================  ==========  ==========
Figure                                1.0         1.1
====================================  ==========  ==========
Setup slack, func, SS                 +134.0 ps   +111.6 ps
Hold slack, FF                        +13.5 ps    +21.0 ps
Hold slack, SS                        +39.7 ps    +47.2 ps
Cell area                             7,859.8 um2 7,372.7 um2
Power                                 66.869 mW   65.395 mW
Leakage power                         1.469 mW    1.449 mW
Placed cells                          49,683      43,467
Hold buffers                          8,104       1,442
Hold buffer area                      618.7 um2   99.0 um2
Scan leaf changes                     4,225       305
Scan gate-domain changes              883         8
Scan wiring                           39.1 mm     21.3 mm
Wire length                           461,427 um  444,184 um
IR drop, VDD and VSS                  1.41%,      1.31%,
                                      1.35%       1.34%
Clock insertion, SS (own check)       252.0 ps    237.6 ps
Clock skew, SS, derated and nominal   55.5 ps,    53.8 ps,
                                      23.4 ps     25.0 ps
====================================  ==========  ==========

The scan changes of 1.0 are counted on the same placement before the
restitch (``reports/scan_chains.rpt`` of the cts stage). The hold buffers
of 1.1 by class are given in the following table (``paths/hold_buffers.txt``).

===============  =======  =======  ========
Class            1.0      1.1      1.1 area
===============  =======  =======  ========
SRAM input pins  1,199    708      43.4 um2
Scan (SI pins)   5,962    294      17.3 um2
Port inputs      867      399      35.8 um2
Other            76       41       2.5 um2
===============  =======  =======  ========

Hold buffers by stage in run 27: 1,223 at the tree, 52 on the global
routes and 167 in the ECO, which also resized 62 cells and routed 458
nets again in 7 s.

The pclk chain takes 96 hold buffers on its 98 flops
(``paths/scan_hold.txt``), because setup repair sized the APB registers
to SDFHx4 in LVT (88 of 91), whose clock-to-QN is the fastest of the
kit's scan flops. That was not changed in this release.

5 SRAM clocks
-------------

The SRAM write data (669 buffer and pin pairs on ``wd_in``) is now the
largest class of hold buffers. An SRAM clock some 20 ps earlier at SS
would remove most of them, so two ways were tried on the 1.0 placement at
the clock tree stage, and both were taken back.

* A latency of -25 ps on the SRAM clock pins, built by the tree builder
  as skew. The SRAMs arrived 25 ps before the registers, but the builder
  made the registers later instead of the SRAMs earlier: latency 232 to
  249 ps became 259 to 287 ps, and the clock buffers went from 268 to
  519 (-12 ps gave 647). The hold buffers at the tree fell only from
  3,545 to 3,287.
* The SRAM's leaf buffer driven from one level up. The SRAMs' earliest
  arrival at SS fell by 41 ps in the placement estimate, and the skew
  with the SRAMs rose from 66.0 to 97.5 ps, over the 80 ps limit. For
  six of the eight accumulators the level above is the bank's clock
  gate, so the move would also bypass the gate.

6 Not checked
-------------

Runs 19 to 26 were not signed off. The recovery trials ran on
global-route estimates only. The SRAM clock trials stopped at the clock
tree stage. The margins rest on the 1.0 netlist's errors, and those of
the 1.1 netlist (``paths/margins.txt``) were measured after it was built.
