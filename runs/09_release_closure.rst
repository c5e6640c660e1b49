..
   ==========================================================================
   09_release_closure.rst    Fixed outline, host queue grid, release sign-off
   ==========================================================================

09 Closure at the Release Bars
==============================

Runs 10 to 18 took the block from the signed-off run 09 to the release.
The locked limits now plan 50,000 cells and add goals on the rate with
four active slots (at most 4,200 cycles per chunk each) and on the die
area (at most 38,300 um2), so the pending list is empty.

Fixed outline (run 10). The floorplan script had sized the core from the
netlist's cell area on every run. The core is now fixed at 236.682 x
157.680 um, the size derived once from the frozen netlist in the floorplan
document, section 1, and the die at 238.842 x 159.840 um. The die is
0.02 um narrower and 0.12 um lower than run 09's, because it is now the
core in whole sites and rows plus the margins. A partial sign-off (slack,
IR drop, placement, goals) read the following.

::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.3996 % (at most 2), 9.8 mV at u_hostq.u_queue.u_ram (15.434, 11.904)
         drop/VSS: 1.794 % (at most 2), 12.6 mV at u_hostq.u_queue.u_ram (15.434, 11.52)
   figures: die_area_um2=38177 setup_slack_ns=0.11635 hold_slack_ns=0.00997

Host queue grid (run 11). Both rails dropped most at the host queue SRAM
in the south-west corner, below the lowest row of feed points. The
currents of the IR analysis showed the SRAM's 5.8 mA reaching M8 through
a few V6 and V7 stacks, where one of the core's one-track M7 straps
crossed an M6 strap near an M8 strap, with up to 0.72 mA in a single V5
array and 0.48 mA in a single V6 array. Halving the M5 and M6 pitch over
the SRAM alone changed nothing, since M6 to M7 stayed the bottleneck, and
M7 straps alone gave 1.57%. Both together, as the host queue's own grid,
gave the figures below. No strap lies on a reserved M7 track, and the
rules report stayed at zero. The same run failed the DRC deck on one
marker.

::

   PASS  ir           2 of 2 items passed
         drop/VDD: 1.4173 % (at most 2), 9.92 mV at clkbuf_1_0__f_clk (47.304, 58.59)
         drop/VSS: 1.3339 % (at most 2), 9.34 mV at clkbuf_leaf_62_clk (138.132, 3.78)
   FAIL  drc          3 of 4 items passed
         rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
         direction perpendicular to the M1 length' at (54.98, 24.70) in xre

Router off M1 (run 12). The marker lay on a 72 nm M1 jog that the
detailed router had laid along an input pin of an OR2x2 cell, between two
V1 vias. The router laid about 19,000 such M1 pieces on the block, and the
deck reads a fifth of the die's windows at each run, so earlier layouts
were not known to be clean either. With M2 as the lowest routing layer the
router laid no M1 wire, routed with 0 violations, and the deck was clean
with its default draw and with three other draws of windows (``--seed``
1, 2 and 3). Setup moved from +56.6 to +59.1 ps and hold from +8.8 to
+11.8 ps.

The before-and-after figures are given in the following table.

==================================  ==========  ==========  ==========
Figure                              Run 10      Run 11      Run 12
==================================  ==========  ==========  ==========
Setup slack, worst                  +116.4 ps   +56.6 ps    +59.1 ps
Hold slack, worst (FF)              +10.0 ps    +8.8 ps     +11.8 ps
IR drop, VDD                        1.40%       1.42%       n/a
IR drop, VSS                        1.79%       1.33%       n/a
DRC markers beyond the stock rules  n/a         1           0
==================================  ==========  ==========  ==========

The setup slack fell by 57 ps between runs 10 and 11 with no change to
the logic. The host queue's grid moved the placement and the repairs, and
the worst path of the final build is a single CRC path, 32 ps below the
next (``08_worst_paths.rst``). Run 10's worst path was not traced, so its
margin should not be counted on.

Whole sign-off (run 13). ``make signoff SIGNOFF_ARGS=--record`` on commit
``da32dfd`` rebuilt the block from a clean build folder and renewed
``signoff.csv``. It gave SIGNOFF PASS with 30 checks, the rebuilt check
among them, and the project's own checks passed after it, the abstract
and model checks included.

::

   PASS  rebuilt      3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_chunk_cycles=4097 bench_chunk_cycles_four_first=4099 bench_chunk_cycles_four_last=4099
            synth_cells=37163 die_area_um2=38177 cell_area_um2=7554.5 power_mw=66.583
            setup_slack_ns=0.059078 hold_slack_ns=0.011784
   SIGNOFF PASS xre: 30 passed; not applicable: frozen, antenna, levels, record

Release sign-off of the first candidate (run 14). ``make signoff
SIGNOFF_ARGS=--release`` on a fresh clone of commit ``d2739b0``, with an empty build folder and an empty
``signoff/pending``, rebuilt the block from synthesis to GDS and views. The
routed DEF and the clock tree report equal those of run 13, and the record
check held every figure to ``signoff.csv``. The sign-off closed as
follows.

::

   PASS  rebuilt      3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       18 of 18 items passed
   figures: bench_chunk_cycles=4097 bench_chunk_cycles_four_first=4099 bench_chunk_cycles_four_last=4099
            synth_cells=37163 die_area_um2=38177 cell_area_um2=7554.5 power_mw=66.583
            setup_slack_ns=0.059078 hold_slack_ns=0.011784
   SIGNOFF PASS xre: 31 passed; not applicable: frozen, antenna, levels

The project's own checks that followed printed these lines, and the make
exited 0.

::

   RULES CHECK PASSED
   block segments on reserved M7 tracks                        0
   clock-trunk segments below M6 outside pin access            0
   instances without padding                                   0
   FLOORPLAN CHECK PASSED
   SCAN CHECK PASSED
   CLOCK TREE CHECK PASSED: slow func  (and slow shift, fast, typical)
   ok    starting utilization 50.0%, target 50%
   ok    SLVT 1.4% of 45679 cells, limit 35%
   reserved M7 tracks  933 of 933 open (wire 0.032 um, narrowest opening 0.096 um)
   ABSTRACT CHECK PASSED
   MODEL CHECK PASSED
   PASS four-state check

The checks ``antenna`` (ASAP7 has no antenna rules), ``frozen`` and
``levels`` had nothing to judge. Sign-off's DRC deck read its default
draw of a fifth of the die's windows in this run.

Repair margins (runs 15 to 17). The analysis of the worst paths
(``08_worst_paths.rst``, on the build of run 13) found a single CRC path
at +59.1 ps, 32 ps below the next, and the hold margin of +11.8 ps at the
map queue's write data and on scan connections. The repair on the global
routes had worked to a setup margin of 10 ps and a hold margin of 15 ps
on the routes' estimates, which read the worst setup slack as +28.6 ps
where sign-off read +59.1 ps, and hold a few picoseconds better than
sign-off. With the setup margin at 50 ps the repair resized 771 cells (495
of them to another Vt) and lifted setup to +134.0 ps. The hold margin was
tried at 20 ps (run 15) and left at 15 ps (run 16, stopped after the
slack check).

=========================  ===============  ===============  ===============
Figure                     Run 13 (10, 15)  Run 15 (50, 20)  Run 16 (50, 15)
=========================  ===============  ===============  ===============
Setup slack, SS            +59.1 ps         +134.0 ps        +134.1 ps
Hold slack, FF             +11.8 ps         +13.5 ps         +10.4 ps
Hold buffers               4,100            8,104            n/a
Placed cells               45,679           49,683           n/a
IR drop, VDD and VSS       1.43%, 1.34%     1.41%, 1.35%     n/a
=========================  ===============  ===============  ===============

The margins of run 15 were kept. They cost 4,004 more hold buffers and
305 um2 of cell area, close to the estimate of the worst-path analysis
for a hold goal of +20 ps (4,854 buffers, no loss of setup), and gain 1.7
ps of hold at FF. The whole sign-off of this
build with ``--record`` (run 17, commit ``56194af``) gave SIGNOFF PASS
with 30 checks and renewed ``signoff.csv``.

::

   figures: synth_cells=37163 die_area_um2=38177 cell_area_um2=7859.8 power_mw=66.869
            setup_slack_ns=0.13403 hold_slack_ns=0.013452
   SIGNOFF PASS xre: 30 passed; not applicable: frozen, antenna, levels, record

Release sign-off (run 18). ``make signoff SIGNOFF_ARGS=--release`` on a
fresh clone of commit ``74d6ddb``, with an empty build folder and an empty
``signoff/pending``, rebuilt the block from synthesis to GDS and views.
The routed DEF equals that of run 17, and the record check held every
figure to ``signoff.csv``. The sign-off closed as follows.

::

   PASS  rebuilt      3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       18 of 18 items passed
   figures: bench_chunk_cycles=4097 bench_chunk_cycles_four_first=4099 bench_chunk_cycles_four_last=4099
            synth_cells=37163 die_area_um2=38177 cell_area_um2=7859.8 power_mw=66.869
            setup_slack_ns=0.13403 hold_slack_ns=0.013452
   SIGNOFF PASS xre: 31 passed; not applicable: frozen, antenna, levels

The project's own checks that followed printed these lines, and the make
exited 0.

::

   RULES CHECK PASSED
   block segments on reserved M7 tracks                        0
   clock-trunk segments below M6 outside pin access            0
   instances without padding                                   0
   FLOORPLAN CHECK PASSED
   SCAN CHECK PASSED
   CLOCK TREE CHECK PASSED: slow func  (and slow shift, fast, typical)
   ok    starting utilization 50.0%, target 50%
   ok    SLVT 1.9% of 49683 cells, limit 35%
   reserved M7 tracks  933 of 933 open (wire 0.032 um, narrowest opening 0.096 um)
   ABSTRACT CHECK PASSED
   MODEL CHECK PASSED
   PASS four-state check

The checks ``antenna`` (ASAP7 has no antenna rules), ``frozen`` and
``levels`` had nothing to judge. Sign-off's DRC deck read its default
draw of a fifth of the die's windows in this run, and sign-off noted that
one set of RC rules serves the slow and the fast corner.
