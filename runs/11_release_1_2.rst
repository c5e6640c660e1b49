..
   ==========================================================================
   11_release_1_2.rst    Sweep-stop ECO on the routed 1.1 block, release 1.2
   ==========================================================================

11 Release 1.2
==============

Release 1.2 adds ``CTRL.STOP``, which ends a busy sweep early
(specification, section 2.2), as a functional ECO on the final layout of
release 1.1. The RTL in ``rtl/`` and the flow of 1.1 are unchanged, so
``make`` still rebuilds the 1.1 layout exactly. The RTL, bench and model
changes are patches in ``eco/sweep_stop/`` that ``make stop-src`` applies
to a copy under ``build/sweep_stop/src``, and ``make stop`` runs the change
on ``build/flow/final/xre.odb``, the 1.1 database after its own timing
repair. Runs 30 to 34 are the ECO's.

1 Change
--------

STOP is decoded from the ``clk``-side copy of the register access in the
write cycle, with no register. In that cycle it clears ``sweep_pending``,
forces the next ``choose_sweep`` to 0 and lets ``host_first`` see no
sweep pending, and a write with START and STOP starts nothing. The
review's first finding (E1) is the reason for the same-cycle block: with
``choose_sweep`` registered from the old pending, a sweep stripe could be
allocated at an epoch end in the cycle after the stop. The patched walker
is proved to allocate no sweep stripe after the STOP cycle until the next
START (``make -C formal stop``, unbounded, PDR in frame 2). The copy without
the block (``stop-broken``) gives a 5-step counterexample of the E1 case.

2 The ECO
---------

``eco/sweep_stop/eco.tcl`` finds the 13 source registers and the 4
registers whose next state changes by their kept names, and traces the
clk reset term of ``choose_host`` back to ``u_clk_reset.stable_q``. Every
source register drives QN, so no inverter was needed on them. It adds 12
RVT cells, given in the following table, each placed in the nearest free
or filled sites that keep its neighbours' padding. Only the 44 filler
cells under them were removed, every other instance was locked while the
new cells were legalized (none moved), and 9 fillers were placed back.

=============================  ==========  ================  ===========================
Cell                           Master      Place (um)        Function
=============================  ==========  ================  ===========================
sweep_stop_address_zero_gate   AND4x1      8.154, 92.070     address bits 3:0 zero
sweep_stop_busy_write_gate     NOR3x1      7.506, 96.930     tunnel busy, write, data 2
sweep_stop_address_nine_gate   INVx1       7.236, 93.150     address bit 9
sweep_stop_register_area_gate  OR2x2       7.938, 89.910     outside the remap window
sweep_stop_gate                AND4x1      8.100, 82.620     STOP
sweep_stop_n_gate              INVx1       15.174, 60.210    not STOP
sweep_stop_start_gate          AND2x2      8.532, 73.440     ``sweep_start`` D
sweep_stop_choose_sweep_gate   AND2x2      17.280, 53.190    ``choose_sweep`` D
sweep_stop_pending_gate        AND2x2      16.902, 54.810    ``sweep_pending`` D
sweep_stop_host_ready_gate     NOR2x1      15.120, 50.220    enable and host valid
sweep_stop_host_take_gate      AND3x1      15.660, 53.460    host take under STOP
sweep_stop_choose_host_gate    AO22x1      15.606, 56.970    ``choose_host`` D
=============================  ==========  ================  ===========================

The change routed 30 nets again: its 12 new nets, 13 register outputs
that gained a load, the 4 old D nets and the reset term. The router ended
with no violation. The block's timing repair stage (``flow/eco.tcl``
between two extractions) then found no end inside its margins and
reported ``nothing to repair``. ``doc/xre_eco.png`` shows the cells and
their nets. The cells of the register file's decode sit in the west cell
column beside the remap SRAM, and those of the walker's inputs at the
column's foot.

3 Runs
------

Run 30 is the first ``make stop``, on commit ``02ed587`` with the ECO
script of ``5b81b97``, in 4 minutes: the change in 10 s, each extraction about 2 minutes,
the repair stage 4 s and the GDS merge 10 s. Run 31 was a partial sign-off
of the ECO configuration (logic, timing and layout groups) on that layout.
It passed every check but ``goals``, whose rate figures need the bench,
and gave ``cells_added`` 12, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0 and ``nets_rerouted`` 30. Run 32 read the same layout
with ``drc``, ``lvs`` and ``rebuilt``, all passing.

Run 33 is ``make signoff SIGNOFF_ARGS=--record`` on commit ``e540cc5``,
which rebuilt both layouts from an empty build folder and gave SIGNOFF
PASS for both configurations, as in these lines of its log::

    SIGNOFF PASS xre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  frozen       6 of 6 items passed, 240 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       4 of 4 items passed, 218 s
    SIGNOFF PASS xre_sweep_stop: 31 passed; not applicable: antenna, levels, record

The block's own checks passed after it. The ECO's own checks on the ECO
layout stopped at once, because the layout variables of ``stop-checks``
were expanded before the ECO's folder was defined, and were run again
with the fix (run 33b, ``make stop-checks``). The repair stage also ran
again in every make call, because with nothing to repair it copies its
input with the input's dates. Its result is now touched after the stage.
Run 34 is the release sign-off of a fresh clone (section 6).

4 Before and after
------------------

The figures of the 1.1 layout and the ECO layout, both from run 33, are
given in the following table.

====================================  ==============  ==============
Figure                                1.1 (``xre``)   1.2 (ECO)
====================================  ==============  ==============
Setup slack, func, SS                 +111.641 ps     +111.645 ps
Setup slack, func, TT and FF          +209.2, +258.0  +210.0, +259.2
Hold slack, FF, both modes            +21.021 ps      +21.021 ps
Hold slack, SS and TT                 +47.2, +29.1    +47.2, +29.1
Cell area                             7,372.65 um2    7,373.76 um2
Placed cells, taps and fill aside     43,467          43,479
Synthesized cells                     37,163          37,302
Wire length                           444,184 um      444,460 um
Power on the workload, TT             65.3946 mW      65.3947 mW
Static IR drop, worst rail            1.337%          1.337%
Clock skew at sign-off, SS            21.7 ps         21.7 ps
Cells added, removed, resized, moved  n/a             12, 0, 0, 0
Nets rerouted                         n/a             30
====================================  ==============  ==============

Slack through the new cells at sign-off, from ``make stop-paths`` on the
parasitics of run 33 (worst of each cell's paths)::

    # scripts/eco_paths.tcl, func at SS, sign-off parasitics
    sweep_stop_start_gate                     298.8        172.7
    sweep_stop_pending_gate                   405.5        140.1
    worst                                     298.8        139.7
    # scripts/eco_paths.tcl, func at FF, sign-off parasitics
    sweep_stop_pending_gate                   649.6         57.2
    worst                                     585.6         57.2

The new paths run between neighbouring registers, so they keep far more
slack than the block's worst, and no repair was needed at either corner.

5 Tests
-------

The twelve runs of the 1.1 bench pass unchanged on the patched RTL and,
in sign-off's gate simulation, on the resynthesized and the ECO netlist,
with the rates 4,097, 4,099 and 4,099. The bench patch adds six runs
(``stop_cases``, ``stop_reset``, ``stop_epoch_first``,
``stop_epoch_inflight``, ``stop_bounds``, ``stop_limits``), which check
each case of the specification's section 2.2 and of the review at the
ports, with k taken from the command log. The sign-off command runs at
most twelve runs of a bench, so the six run in the project's own targets:
``make sim-stop`` on the patched RTL (18 runs in 28 s) and ``make
sim-stop-gates`` on the ECO netlist with a random start (18 runs in 185 s
in run 33). On the 1.1 RTL every stop run but ``stop_reset`` fails.

Sign-off's coverage of the patched RTL is 100% of lines and branches, and
its mutants are 29 of 30 and 19 of 20, from the twelve runs alone. The
ECO configuration plants four faults, each caught: the two bench faults
of the block, carried into the copy by ``make stop-src``, the E1 fault
(``tests/cases/fault_stop_choose_registered.patch``, caught by
``stop_epoch_first``) and a stop two stripes late
(``tests/cases/fault_stop_two_late.patch``, caught by ``stop_limits``).
Equivalence proves the ECO netlist equal to the resynthesized patch, and
the RTL check proves it against the patched RTL, with the same 32 CRC
points as in 1.1 left to random cycles.

6 Release sign-off
------------------

Run 34 is the release: ``make signoff SIGNOFF_ARGS=--release`` on a fresh
clone of commit ``2fcb987``, with an empty build folder and an empty
``signoff/pending``. Both configurations gave SIGNOFF PASS at the release
bars, with the figures of run 33 and the record check passing::

    SIGNOFF PASS xre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xre_sweep_stop: 32 passed; not applicable: antenna, levels

The project's own checks then passed on both layouts: rules, floorplan,
scan shift, clock tree, utilization, abstract, models, hold buffers and
the four-state run, and on the ECO the slack through its cells and the
18 runs on the patched RTL and the ECO netlist. ``make
check-targets-cases`` also passed on run 33's build, with every bad input
failing, the new ``eco_paths_no_cell`` among them.

7 Not checked
-------------

The sign-off command judges the six stop runs in neither its bench nor
its gate simulation, and its mutants are drawn against the twelve old
runs. The stop runs at gate level ran from one random start (seed 2),
not three. The bound of 4 ``clk`` cycles on the end of a stopped
sweep with nothing left to drain is not proved. It follows from the end
being a registered level in the RTL, and the bench sees it through the
APB, within about 35 cycles. A ``SWEEP_DONE`` when a clk reset ends a stopped sweep is not
specified and not checked.
