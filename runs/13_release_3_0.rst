..
   ==========================================================================
   13_release_3_0.rst    The ten-slot derivative xre_slots10, release 3.0
   ==========================================================================

13 Release 3.0
==============

Release 3.0 is the derivative ``xre_slots10``, the release 1.2 function
built with ``SLOTS`` = 10 and 13 SRAMs, from synthesis to GDS at 909 ps in
an outline of its own. Its RTL is a copy of ``rtl/`` with
``eco/sweep_stop/rtl.patch``, ``eco/sweep_stop/bench.patch``,
``flow/slots10.patch`` and ``flow/slots10_bench.patch`` applied by make
under ``build/slots10/src``. The plan is section 15 of the floorplan and
constraints document and its review is section 5 of the design review.
Runs 39 to 43 are the derivative's, and run 44 is the release sign-off of
the four configurations.

1 One flow for four layouts
---------------------------

The block's stage scripts build the derivative. ``flow/settings.tcl`` now
holds the block's core (236.682 x 157.680 um), its feed rows (27.7, 80.0
and 132.2 um) and two new settings of the SRAM clocks,
``sram_clock_lift`` and ``sram_clock_lead``, both 0. ``flow/slots10.tcl``,
read after it through ``FLOW_GRADE``, sets the core to 259.038 x 172.800
um, the feed rows to 27.7, 67.6, 107.5 and 147.3 um, the lift to 2 levels
and the lead to 58 ps. The changes of the stage scripts are the following.

* ``flow/floorplan.tcl`` closes the row where both end macros fit. Otherwise
  it keeps the remap table at the west end of the row and places the map
  queue in the north band, flush north with its pins to the west, centred
  45 um east of the middle under the map update pins. The north band is
  then the map queue and two halos. A pair that track snapping brings
  within a halo of the pair before it steps one site east, and the
  ingress pins take the quarter points of the bank row, kept 4 um clear
  beside ``clk`` and ``rst_n``.
* ``flow/power_grid.tcl`` gives the denser grid to every SRAM that reaches
  beyond the feed rows, chosen by position.
* ``flow/cts.tcl`` adds the SRAM clock buffers (lift and lead), and the
  tree stage stops on the derated skew.
* The supply feeds moved from ``signoff/xre_block.toml`` into ``xre.toml``,
  ``xre_sweep_stop.toml`` and ``xre_1300.toml``, unchanged.
  ``signoff/xre_slots10.toml`` holds the derivative's own feeds, modes,
  goals, faults and rebuilt views.
* ``make signoff`` builds the four layouts side by side on cores 0 to 4, 5
  to 9 and 10 to 14, signs off the four configurations in parallel on
  cores 0 to 3, 4 to 7, 8 to 11 and 12 to 14, runs the four sets of own
  checks, and ends with a summary of the verdicts and own-check results
  only.
* CI adds three steps, ``slots10_flow`` (27 s), ``slots10_early`` (146 s)
  and ``slots10_equivalence`` (12 s) on this machine.

The 1.1, 1.2 and 2.0 builds were rebuilt after all the flow changes, with
the same thread count rule, and their final DEFs stayed byte-equal, as
given in the following table.

=============================  ====================  ======================
Final DEF                      Before the changes    After the last change
=============================  ====================  ======================
``build/flow/final``           ``52413a42...6fe2``   ``52413a42...6fe2``
``build/sweep_stop/final``     ``125d1879...a248``   ``125d1879...a248``
``build/grade_1300/final``     ``8a1b7464...cd2e``   ``8a1b7464...cd2e``
=============================  ====================  ======================

The full hashes are
``52413a42132c7935804b4ac2d743b5aa99e26eca574c2ea41a5bb8b786c66fe2``,
``125d187903ed2517eb5b9bda060029a1e948e729ebacedf70ae81c0ff65ba248`` and
``8a1b7464489221c72bef375cce84976e4d820b7232fd4c869fac636f8247cd2e``.

2 First synthesis and trials (run 39)
-------------------------------------

Synthesis of the derivative's copy at 909 ps gave 42,687 instances (42,674
cells and 13 SRAMs) with 12,258 registers, against the plan's estimate of
about 43,000. The synthesis estimate missed the clock by 39 ps on the
reset fan-out to ``map_valid``, which placement repairs. The LEF areas,
6,908.7 um2 of cells and 15,459.3 um2 of SRAMs, set the core at 259.038 x
172.800 um (4,797 sites by 640 rows) and the die at 261.198 x 174.960 um,
or 45,699.2 um2 against the goal of 45,700 um2.

Three trials of the SRAM clocking were taken through the clock tree, and
two of them to global routing. In trial A the SRAM clock pins are sinks of
the register tree, as in the block. After the tree the registers arrived
at 243.4 to 258.8 ps at SS (estimate), and global routing read setup
+117.1 ps at SS and hold +20.5 ps at FF, with 1,583 hold buffers, 944 of
them on SRAM inputs. Before repair, 14 SRAM inputs had negative hold slack
at FF after the tree, about 820 had 0 to 20 ps, and most had 0 to 40 ps.
The hold margin of repair is 21 ps and the SRAMs ask 50 ps of hold, so
about 900 inputs were under the margin.

Trial B1 moved each SRAM clock pin up one or two levels onto the upper
net, with no buffer. The pin's 25 fF and its wire slowed the other
branches of that net, the registers of banks 6, 8 and 1 went to 294 to
321 ps, and the tree stage stopped on its check of insertion delay and
skew.

Trial B2 gave each SRAM clock pin a BUFx16f of its own beside the pin, fed
from two levels up and never from above a clock gate. After the tree the
registers arrived at 243.5 to 265.2 ps and the SRAMs at 206.7 to 251.3 ps
(estimates), and about 190 SRAM inputs were under the margin. Global
routing read setup +91.0 ps at SS, with 848 hold buffers, 232 of them on
SRAM inputs. Trial B2 was taken for the first routed build.

3 First routed build (run 40)
-----------------------------

With the settings of trial B2 the router left 0 violations, and the ECO
stage read setup +122.2 ps at SS and hold +21.0 ps at FF on its
extraction. Two own checks failed.

* The clock-tree check read a derated skew of 87.3 ps at SS against the
  limit of 80 ps, from an earliest early arrival of 161.7 ps (an SRAM) to
  a latest late arrival of 249.1 ps. The tree stage had judged the late
  arrivals alone. The fix is the lead of run 41 and the derated skew check
  at the tree stage (Design Review, section 5, finding R1).
* The floorplan check found the backs of two pairs 1.96 um apart after
  track snapping, under the 2 um halo. The floorplan now steps such a pair
  one site east (finding P1).

A trial sign-off of this build (``signoff run``, without ``--release``)
passed 29 checks and failed two, with the following lines.

::

    FAIL  mutants      1 of 2 items passed, 1862 s
            fail all: 83.333 % (at least 85), 25 of 30 caught ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for xre_slots10: run once with --record, and commit it
    SIGNOFF FAIL xre_slots10 (not signed off): 29 passed; failed: mutants, record; not applicable: frozen, antenna, levels

Its figures were setup +113.3 ps, hold +21.0 ps, cell area 8,400.2 um2,
power 70.63 mW, and a die of 45,699 um2. The IR drop was 1.42% on VSS and
1.02% on VDD, worst at x 3.6, y 15.9 um, in the south-west corner by the
host queue. The record check fails until the derivative has a row in
``runs/signoff.csv``.

25 of the 30 mutants drawn were caught, one short of the bar. The
survivors are given in the following table with the outcome after the
bench change of run 42. In the 8-slot block 24 and 27 are caught by the
backpressure run. None of the five was caught by the six stop runs, or by
seeds 2 and 3 of the backpressure, collide, errors, workload and
four_first runs, tried on the sign-off's mutated bench.

======  =================================================  ===============
Mutant  Change                                             With slot_cycle
======  =================================================  ===============
1       ``xre_slots.sv`` line 210, ``expired``             survives
5       Bank 8 forwarding compare, bit 2                   caught
23      ``xre_slots.sv`` line 220, ``watchdog_count``      survives
24      ``oldest``                                         caught
27      ``next_generation``, bit 2                         caught
======  =================================================  ===============

Mutant 23 also survives in the block.

4 Lead of the SRAM clocks (run 41)
----------------------------------

Three variants held each SRAM within a lead of a register arrival, each
taken to global routing or to the routed layout.

* A lead of 42 ps against the latest register, with the buffer size
  stepped from BUFx16f down to BUFx2. The weak buffers' delays grew at
  global routing. The map queue's BUFx3 stage took 84.2 ps at FF and
  clocked that SRAM 36 ps after its flops. Global routing put 766 ends
  under the hold margin, and the final layout held 849 SRAM-input hold
  buffers (1,914 in all) with a skew of 72.5 ps (finding P2).
* A lead of 10 ps against the earliest register. 12 of the 13 SRAMs fell
  back to one level, and global routing took 978 SRAM-input hold buffers.
* A lead of 50 ps against the latest register, with BUFx16f only. The
  final layout held 908 SRAM-input hold buffers (1,616 in all) with a
  routed derated skew of 65.1 ps at SS, and the ECO stage read setup
  +102.9 ps at SS and hold +21.0 ps at FF on its extraction.

After the first variant every SRAM clock buffer is a BUFx16f, and only its
level is chosen. The 50 ps lead left more SRAM-input hold buffers than the
target of 708, so the lead was raised to 58 ps for run 42. A skew target
of 25 ps for the tree builder changed nothing. The builder reported a tree
of 23.5 ps, before the SRAM buffers and the scan restitch.

5 Final layout (run 42)
-----------------------

Run 42 is the derivative's final layout, with a lead of 58 ps, a lift of
two levels and BUFx16f buffers. The tree stage reported the following
lines (``cts_macros.rpt`` and the stage log).

::

    clk registers 212.1 to 242.1 ps, with SRAMs 190.3 to 242.1 ps, derated skew 73.4 ps
    SRAM clock buffer g_bank\[0\].u_bank.u_accumulator.u_ram: 2 levels up
    SRAM clock buffer g_bank\[2\].u_bank.u_accumulator.u_ram: 1 levels up

Eight SRAMs are clocked two levels up (banks 0, 1, 3, 4, 6, 7, 8 and 9)
and five one level up (banks 2 and 5, the host queue, the map queue and the
remap table). The router left 0 violations, and the ECO stage read setup
+110.7 ps at SS and hold +20.8 ps at FF on its extraction. The final
netlist holds 1,444 hold buffers, 667 of them on SRAM inputs against the
target of at most 708, 385 on scan paths, 339 on ports and 53 elsewhere.

The own clock-tree check on the routed layout, with the block's own
extraction, is given against run 40 in the following table (``clk`` at
SS).

=============================  ============  ============
Figure                         Run 40        Run 42
=============================  ============  ============
Earliest arrival, derated      161.7 ps      162.4 ps
Latest arrival, derated        249.1 ps      229.4 ps
Skew, derated                  87.3 ps       67.1 ps
Verdict at 80 ps               FAIL          PASS
=============================  ============  ============

At SS the mean arrival is 212.5 ps, the nominal skew 37.0 ps and the SRAM
pins 181.5 to 215.2 ps nominal, and the worst clock slew is 74.1 ps. The
other corners and ``pclk`` are given in the integration notes, section 12.

The nine scan chains are eight on ``clk`` of 1,517 to 1,518 flops and one
on ``pclk`` of 98, 12,236 scan flops in all. The top feeds each supply net
at 52 points, in 13 columns 20 um apart (VDD at x = 8.08 to 248.08 um, VSS
at 3.08 to 243.08 um) and in the rows at y = 27.7, 67.6, 107.5 and 147.3
um. Eleven SRAMs lie within the feed rows, and the host queue and the map
queue reach beyond them and have the denser grid.

The 1.2 bench left mutants 5, 24 and 27 alive at ten slots.
``flow/slots10_bench.patch`` adds the test ``slot_cycle``, which runs
after the apb test in the apb run, because the bench may have at most
twelve runs. A 13th run failed the design check.

::

    FAIL  design       13 of 14 items passed, 44 s
            fail bench/runs: 13 runs (at most 12)

On the mutated bench ``slot_cycle`` catches mutants 5, 24 and 27, and 1
and 23 survive (section 3). The apb run with ``slot_cycle`` takes 3.5 to
4.1 s (Verilator).

6 Whole sign-off (run 43)
-------------------------

The derivative's configuration was run in whole with ``--record`` on the
final layout of run 42, with the bench patch of section 5 in its copy. It
gave SIGNOFF PASS with 30 checks passed, frozen, antenna, levels and
record not applicable, and its five goals met::

    PASS  mutants      2 of 2 items passed, 1854 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 363 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xre_slots10: 30 passed; not applicable: frozen, antenna, levels, record

Its figures are given in the following table.

============================  ===============  ===============
Figure                        Goal or limit    Run 43
============================  ===============  ===============
Setup slack, SS, ``func``     at least +50 ps  +101.4 ps
Hold slack, FF                at least +20 ps  +20.8 ps
Cell area                     at most 9,200    8,459.9 um2
Power on the workload         at most 80 mW    71.07 mW
Die area                      at most 45,700   45,699.2 um2
Static IR drop, worst rail    at most 2%       1.32% (VSS)
Mutants, all and control      26 and 14        28 of 30, 18 of 20
Lines and branches covered    90%              99.8%, 99.8%
Placed cells                  about 50,000     49,833
============================  ===============  ===============

The worst drop lies at x 15.4, y 11.5 um, in the south-west corner by the
host queue, not at the east pair beyond the last feed column. The bench
runs of the copy pass on the RTL and on both netlists.

7 Release sign-off (run 44)
---------------------------

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of
``aedad59`` with an empty build folder and ``signoff/pending`` empty. The
four layouts were built side by side on five cores each, the four
configurations signed off in parallel on four, four, four and three
cores, and the own checks of each layout run after them. It took 106
minutes and ended::

    SIGNOFF PASS xre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS xre_sweep_stop: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS xre_1300: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS xre_slots10: 31 passed; not applicable: frozen, antenna, levels
    own checks block: PASS
    own checks stop: PASS
    own checks grade: PASS
    own checks slots10: PASS

The figures equal those of runs 34, 37 and 43 to the digits that the
reports give: setup +111.6, +111.6, +24.0 and +101.4 ps, hold +21.0,
+21.0, +21.0 and +20.8 ps, IR 1.34, 1.34, 1.55 and 1.32% for the block,
the ECO, the grade and the derivative.

8 Hold buffers and skew by variant
----------------------------------

The SRAM-input hold buffers and the clock skew of every variant are given
in the following table. Figures at global routing or after the tree are
the stages' own estimates. The skews of runs 40, 41 (50 ps lead) and 42
are routed and derated, at SS.

=====================================  =========  ==========  ========  ================
Variant                                Judged at  SRAM-input  Hold      Skew at SS
                                                  hold        buffers
                                                  buffers     in all
=====================================  =========  ==========  ========  ================
Trial A, pins on the register tree     Global     944         1,583     n/a
                                       routing
Trial B1, pins on the upper net        Tree,      n/a         n/a       registers 294 to
                                       stopped                          321 ps
Trial B2, BUFx16f two levels up        Global     232         848       n/a
                                       routing
Run 40, settings of trial B2           Routed     n/a         n/a       87.3 ps, FAIL
Run 41, lead 42 ps, sizes stepped      Routed     849         1,914     72.5 ps
Run 41, lead 10 ps on the earliest     Global     978         n/a       n/a
                                       routing
Run 41, lead 50 ps, BUFx16f            Routed     908         1,616     65.1 ps
Run 42, lead 58 ps, BUFx16f            Routed     667         1,444     67.1 ps
=====================================  =========  ==========  ========  ================

The lead trades hold buffers against skew. A longer lead takes more SRAM
inputs out of the hold margin and widens the derated skew toward its
limit of 80 ps.

9 What failed or was not checked
--------------------------------

* The derivative's worst paths by class were written by ``make paths`` on
  the run 43 layout after the run record's first draft
  (``runs/paths/slots10/``): ports +101.4 ps on ``cmd_ready``, CRC
  +146.0, other +167.6, crossbar +188.2, SRAM write +206.9, gather
  +245.3 ps, and the analysis agrees with sign-off within 0.05 ps.
* Runs 39 and 41 are trials, judged after the tree or at global routing
  on the stages' own estimates. The routed variants of run 41 were timed
  by the ECO stage and were not signed off.
* Run 40's sign-off was a trial. The record row of ``xre_slots10`` comes
  from run 43.
* Mutants 1 and 23 survive. Slot numbers 11 to 15 are not each injected.
* The power and IR figures of run 40 rest on the typical-only SRAM views
  and are estimates.
