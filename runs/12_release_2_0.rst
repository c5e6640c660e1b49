..
   ==========================================================================
   12_release_2_0.rst    The 1.3 GHz grade of the block, release 2.0
   ==========================================================================

12 Release 2.0
==============

Release 2.0 is a second speed grade of the block: the release 1.2
function, the RTL with ``eco/sweep_stop/rtl.patch`` applied by make to a
copy, built again from synthesis to GDS with ``clk`` at 769 ps in the same
outline and pins. The plan is section 14 of the floorplan and constraints
document and its review is section 4 of the design review. Runs 35 to 38
are the grade's.

1 One flow for both grades
--------------------------

The stage scripts read their densities, margins and floorplan choices from
``flow/settings.tcl``, and a grade's own file, named by ``FLOW_GRADE``, is
read after it. The grade's file sets the setup margins of the clock tree,
global route and ECO stages to 18, 8 and 27 ps, drops the ``func`` setup
paths of the free ``scan_en`` in the layout, and takes the pins from the
release 1.0 abstract. Its constraints are ``constraints/func_1300.sdc``,
and its build folder is ``build/grade_1300``. The modes moved out of the
shared sign-off file into each configuration (G1), and the scan budget is
held at 272.7 ps in each ``func`` file (G2).

The 1.1 and 1.2 builds were rebuilt after each change of the flow, with
the same thread count, and their final DEFs stayed byte-equal, as given
in the following table.

=============================  ====================  ======================
Final DEF                      Before the changes    After the last change
=============================  ====================  ======================
``build/flow/final``           ``52413a42...6fe2``   ``52413a42...6fe2``
``build/sweep_stop/final``     ``125d1879...a248``   ``125d1879...a248``
=============================  ====================  ======================

The full hashes are
``52413a42132c7935804b4ac2d743b5aa99e26eca574c2ea41a5bb8b786c66fe2`` and
``125d187903ed2517eb5b9bda060029a1e948e729ebacedf70ae81c0ff65ba248``.

2 First build (run 35)
----------------------

Synthesis at 769 ps gave 36,948 cells and reported the clock missed by 82
ps on its layout estimate, on the reset fan-out to ``map_valid``, which
placement repairs. After the tree and at global routing the worst setup
ends were the ``hrq_valid`` enables of ``u_hostq.skid_entry`` (+9.6 ps on
the global-route estimate) and the worst hold at FF the same ends (+10.9
ps), whose setup and hold run through the same cells. The ECO stage
repaired 228 ends under the hold margin, with 110 buffers on SRAM inputs
and 120 on scan inputs, and left setup +23.1 ps at SS and hold +20.8 ps at
FF by extraction.

Sign-off of that build failed two checks: ``rebuilt``, since the grade's
views had not been written yet, and ``record``, since
``runs/signoff.csv`` had no row for the grade. The other 29 passed, and
the goals were met: setup +18.1 ps, hold +20.8 ps, cell area 7,371.4 um2,
power 77.39 mW, IR drop 1.60%. Writing the views then showed the abstract
differing from release 1.0's: the pin placer had placed 531 pin shapes by
the new netlist's connections (P1).

3 Pins from the release abstract (run 36)
-----------------------------------------

The floorplan of a grade now places every signal pin from the release 1.0
abstract with ``place_pin``, and fails unless all 735 are placed. The
rebuilt grade had the same pins, layers and shapes as the 1.1 floorplan,
and its abstract was byte-equal to ``views/xre.lef``. Built at four and at
eight threads, it gave the same final DEF. By extraction, setup was +22.2
ps at SS and hold +21.0 ps at FF.

4 Sign-off of the grade (run 37)
--------------------------------

The whole sign-off of the grade with ``--record``, on the build of commit
``0699ea9`` (the flow's inputs are the same up to the release commit),
gave SIGNOFF PASS with 30 checks. The lines are the following.

::

    PASS  slack        42 of 42 items passed, 234 s
    PASS  clocks       16 of 16 items passed, 707 s
    PASS  power        4 of 4 items passed, 979 s
    PASS  ir           2 of 2 items passed, 1145 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 246 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xre_1300: 30 passed; not applicable: frozen, antenna, levels, record

The worst setup path of each class (``runs/paths/1300/setup_func_SS.txt``,
``make paths``) is given in the following table with the projection of
the plan and the same class in release 1.2 at 909 ps.

==========  ===========  ====================  ====================
Class       1.2, 909 ps  Projected at 769 ps   Grade, sign-off
==========  ===========  ====================  ====================
ports       +111.6 ps    -28.4 ps on 1.2       +24.0 ps
CRC         +132.9 ps    -7.1 ps on 1.2        +35.0 ps
other       +127.9 ps    -12.1 ps on 1.2       +51.3 ps
SRAM write  +179.6 ps    +39.6 ps              +69.2 ps
crossbar    +171.4 ps    +31.4 ps              +99.6 ps
gather      +222.6 ps    +82.6 ps              +131.0 ps
==========  ===========  ====================  ====================

The worst port end is now ``eg_ready`` to ``u_egress.last_sent``. The
``hrq_valid`` ends that the plan meant to restructure met without an RTL
change, so the grade's RTL is that of release 1.2.

The own checks of the grade passed after it (``make grade-checks``): the
rules report, floorplan, scan shift through all nine chains, clock tree
(239.0 ps latest and 48.3 ps derated skew at SS, 143.6 and 31.4 ps at FF),
utilization and Vt (SLVT 2.5%), abstract and its comparison with release
1.0, timing models within 15.9 ps at SS and 8.1 ps at FF, 1,675 hold
buffers, the 18 runs at 0.769 ns on the grade's RTL copy, the same 18 runs
on its netlist from random starts 2, 11 and 23, and the four-state run.

Of the hold buffers, 2 drive scan inputs of ``u_regs`` flops, against 90
in release 1.1, since setup repair no longer sizes the ``pclk`` chain for
the ``scan_en`` paths (P2). The buffers on SRAM inputs rose from 708 to
922: the faster write-data cones leave more of the SRAMs' 50 ps hold to
padding.

5 Release sign-off (run 38)
---------------------------

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of the
release commit, ``94aa5ad``, with an empty build folder and an empty
``signoff/pending``. The three layouts were built side by side (the block
and its ECO on eight cores, the grade on seven, 12 minutes), the three
configurations were signed off in parallel on five cores each (43
minutes), and the own checks of each layout followed in parallel (24
minutes), 79 minutes in all for three layouts. The verdicts are the
following.

::

    SIGNOFF PASS xre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS xre_sweep_stop: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS xre_1300: 31 passed; not applicable: frozen, antenna, levels
    PASS own checks: block
    PASS own checks: stop
    PASS own checks: grade

The figures equal those of runs 34 and 37, and the record check passed in
all three. The grade's own checks ran the 18 runs at 0.769 ns on its RTL
copy and 54 on its netlist from three random starts, and the ECO's the
same 18 and 54 at 0.909 ns. CI passed on ``df78f1c``, 12 of 12 steps in
10 minutes, with the grade's flow through global placement, its early
sign-off and its equivalence proof.

6 What was not run
------------------

The grade's ``power`` and ``ir`` figures rest on the typical-only SRAM
views and the scaled SRAM power of the limits, so they are estimates. DRC
read 77 of the die's 384 windows, as in every run. No RTL change was
tried for the port class, since none was needed.
