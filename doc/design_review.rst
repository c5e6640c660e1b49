================================================================
XRE die-failure rebuild engine: design review
================================================================

1 Scope
=======

The implementation plan was reviewed against the requirements before
design work, by working concrete cases through it. A second reading of the
plan and the requirements gave five more cases (S1 to S5). Every fault
below was fixed in the plan or in the specification before its RTL was
written. The last column names the testbench run or flow run that shows
the fault if it comes back.

2 Faults and fixes
==================

The faults are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four active slots with a rotation of port n on slot t+n. A
       draining slot sends its port onto a bank that another port fills,
       both run at half rate, and drains queue up. About 4,353 to 4,481
       cycles per chunk against the goal of 4,200.
     - high
     - Epoch and turn schedule (specification, section 5.4). In every
       turn the four ports name four different slots, and each drain
       falls in the dead port's idle turn. The active slot count is a
       register.
     - Runs ``four_first`` and ``four_last`` (chunk_cycles within 4,200)
       and ``workload``.
   * - R2
     - A synchronous reset leaves ``ing2_ready`` high for one edge after
       ``rst_n`` falls, so a beat is taken and lost. Registers behind an
       off clock gate see no reset edge.
     - high
     - Every ready and valid output is ANDed with the synchronized reset,
       which asserts without a clock. Clock gates are forced on in reset.
       Minimum reset lengths are stated (specification, section 3.2).
     - Run ``reset_clk`` (no beat taken after the asserting edge) and the
       random-start run.
   * - R3
     - A stale beat from before a ``clk`` reset is counted into a new
       stripe of the same slot. A lost member leaves its slot in FILL.
     - high
     - Tags carry a 4-bit generation. Beats of other generations are
       discarded and counted. Short and long members fail their slot. A
       watchdog ends a slot that stops receiving.
     - Runs ``errors`` and ``reset_clk``.
   * - R4
     - An APB write to remap entry 200 right after ``rst_n`` returns OKAY
       and is then erased by the zero fill.
     - medium
     - Every access to a ``clk`` resource completes with ``apb_pslverr``
       until the ``pclk`` domain sees the ``clk`` domain initialized.
       ``IRQ_STATUS.CLK_RESET`` records each ``clk`` reset.
     - Run ``reset_clk`` (accesses from the first ``pclk`` cycle after
       release and through the fill).
   * - R5
     - At 10 slots the macro row is 268.6 um against a core of 254 um.
     - medium
     - At 8 slots the remap table and map queue close the row. At 9 or 10
       they move to the north band. The floorplan derives the row from
       ``SLOTS``.
     - Floorplan run at the chosen ``SLOTS`` and the floorplan check.
   * - R6
     - A registered ``eg_ready`` loses or repeats a row when ready falls
       for one cycle.
     - medium
     - Sending ports load their output register from the ready pin
       through a buffer tree.
     - Run ``backpressure`` (every row, command and record exactly once
       and in order under random ready).
   * - R7
     - Four 128-bit registers per bank in the shared channel fill 56% of
       it before routing growth.
     - high
     - Input and word registers move to the band south of the channel.
       The channel keeps about 36%.
     - Placed floorplan, channel density from the floorplan check, placed
       timing of the bank stages.
   * - S1
     - After a ``clk`` reset a host request reuses slot 0 with a
       generation that old reads still carry, and the remap table is
       empty, so a wrong chunk passes its CRC.
     - high
     - ``CTRL.ENABLE`` is cleared by every ``clk`` reset and no stripe
       starts until firmware sets it, after old reads have ended and the
       remap table is reloaded (specification, section 3.5).
     - Run ``reset_clk`` (host request held until ``ENABLE``).
   * - S2
     - The next stripe of a draining slot is commanded as the schedule
       needs, and its early beats are discarded by the tag rule, so a
       healthy chunk is lost.
     - high
     - The slot holds a reservation with the next generation. Beats that
       carry it wait at the port until the slot enters FILL with it.
     - Runs ``four_first`` and ``four_last`` with early returns (no
       discard).
   * - S3
     - A receiver that raises ready only after valid never gets valid,
       because the output register loads only on ready.
     - medium
     - The load enable is ready OR NOT valid.
     - Run ``backpressure`` with a receiver that waits for valid on each
       sending port.
   * - S4
     - Egress backpressure longer than the watchdog limit fails three
       healthy slots whose members wait behind the draining slot.
     - medium
     - Watchdogs are frozen while a drain is held and while a port waits
       for a reservation.
     - Run ``backpressure`` (stall longer than the watchdog, four active
       slots, no failed chunk).
   * - S5
     - Round-robin arbitration halves two ports that meet on a bank, so a
       port that starts late keeps its skew and passes it on.
     - medium
     - Fixed priority per bank for the earlier position of the schedule,
       so a skew costs time only once.
     - Run ``four_last`` with unequal port latencies.

3 Release 1.2: CTRL.STOP as an ECO
==================================

The change that adds ``CTRL.STOP`` (specification, section 2.2) was
reviewed before its patch was written, against the requirements, the
specification and the change alone. The cases worked through were a STOP
against stripe allocation at an epoch end, the host queue, ``START``,
``ENABLE``, the register crossing and the resets, and the steps of the ECO
on the routed layout. E1 to E5 were found first, R1 to R12 by the second
reading. The faults are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The walker registers ``choose_sweep`` from ``sweep_pending``. A STOP
       that only clears ``sweep_pending`` still lets a sweep stripe be
       allocated at an epoch end in the next cycle. With ``HOST_RATIO`` 0,
       a sweep started behind host stripes and the host queue just empty,
       ``SWEEP_FIRST`` is allocated after the stop and ``SWEEP_DONE`` is
       set about 16,000 cycles before that stripe's record.
     - high
     - STOP is decoded in the write cycle without a register. In that
       cycle it clears ``sweep_pending``, forces the next ``choose_sweep``
       to 0, removes the start from the next ``sweep_start``, and
       ``host_first`` sees no sweep pending.
     - Proof ``make -C formal stop`` (unbounded) and its failing copy
       ``stop-broken``. Runs ``stop_epoch_first`` and
       ``stop_epoch_inflight``, which place the write on each of the
       cycles before an epoch end. The fault
       ``fault_stop_choose_registered.patch`` fails
       ``stop_epoch_first``.
   * - E2
     - The write's ``clk`` cycle falls inside a 5 to 7 ``pclk`` access,
       and a stripe start shows at the ports only as a later command. A
       port-level check of no stripe after the stop either fails correct
       RTL or accepts a window that also passes E1.
     - high
     - The outcome is stated in port terms (specification, section 2.2),
       with k the highest sweep stripe commanded before the access or the
       next one. The exact cycle is left to the proof of E1.
     - Every STOP run checks the stripes against k.
   * - E3
     - The ECO configuration lacks entries of the block's configuration,
       and structure fails on the unread ``hrq_data[63:24]`` and the
       constant command bits.
     - low
     - Both configurations include one shared file with the modes,
       macros, allowances, scan, port drivers and loads, power feeds and
       crossings (the modes moved into each configuration in release
       2.0, section 4, G1). The faults are planted in the block's RTL and carried
       into the patched copy by its build.
     - Sign-off of the ECO configuration (structure, crossings, faults).
   * - E4
     - The record of sign-off figures has rows for the block only.
     - low
     - The ECO configuration is recorded once it passes, before the
       release run.
     - ``runs/signoff.csv``, check ``record``.
   * - E5
     - A GDS merged before the timing repair lacks its cells, and a
       repair counted from an earlier database charges release 1.1's own
       repairs to this change.
     - low
     - The ECO starts from the final 1.1 database, after its own timing
       repair, and runs the change, the timing repair with fill, and the
       GDS merge, in that order.
     - ``make stop``. Checks ``drc``, ``lvs`` and ``frozen``.
   * - R1
     - A sweep stopped before its first stripe, or paused with ``ENABLE``
       0 until every record is out and then stopped, has no record left
       to come. An end taken from that record never comes, ``SWEEP_BUSY``
       stays 1 and every later ``START`` is ignored.
     - high
     - The end is a level, as at a normal end: no stripe left to start
       and none outstanding. The specification says that such a sweep
       ends within 4 ``clk`` cycles of the write.
     - Run ``stop_bounds`` (cases ``before_first_quick_end``,
       ``paused_drained_stop_4`` and ``paused_drained_stop_5``).
   * - R2
     - Commands of a turn leave oldest stripe last, so the last stripe
       named by a command before the access is not the newest. A checker
       written from that wording fails a correct design.
     - high
     - k is the highest sweep stripe named by a command before the
       access's setup cycle, or the next one, whose first command may come
       after the access.
     - Run ``stop_limits`` (a self-test of the rule, a command held
       across the access, a reservation held with egress low). A stop
       two stripes late (``fault_stop_two_late.patch``) fails every
       stop run but ``stop_reset``.
   * - R3
     - After a STOP the ratio count cannot rise, so a design that waits
       for ``HOST_RATIO`` sweep stripes while ``SWEEP_BUSY`` is 1 holds
       host requests for several epochs.
     - low
     - The sweep competes for a stripe start only while it has one left
       to start, after a STOP as at a normal end.
     - Run ``stop_limits`` (a host stripe within one epoch after a stop
       and after a normal end, ``HOST_RATIO`` 4).
   * - R4
     - Firmware of release 1.1 that writes 0x7 to start a sweep starts
       nothing in release 1.2. With ``SWEEP_FIRST`` above ``SWEEP_LAST``,
       the empty-sweep rule and the START-with-STOP rule conflict.
     - low
     - START with STOP never sets ``SWEEP_DONE`` by itself, and the
       release note tells firmware to write 0 to bit 2 with ``START``.
     - Run ``stop_bounds`` (0x7 while idle and with a reversed range:
       no command, no ``SWEEP_DONE``, no interrupt).
   * - R5
     - ``SWEEP_FIRST`` may be written only while ``STATUS.IDLE`` is 1,
       which a steady host stream never allows, so a stopped sweep cannot
       be resumed elsewhere.
     - low
     - ``SWEEP_FIRST`` and ``SWEEP_LAST`` may be written while
       ``SWEEP_BUSY`` is 0. The walker reads them only while a sweep is
       busy.
     - Run ``stop_limits`` (a stop under a steady host stream, then a
       new ``SWEEP_FIRST`` and ``START``).
   * - R6
     - The final database has fill in every free site, and the empty
       sites before fill are the padding of clock gates and wide cells.
       A new gate in a padding site breaks a manufacturability rule, and
       refilling the whole layout changes thousands of cells.
     - high
     - Each new gate takes the nearest free or filled sites that keep the
       padding of its neighbours. Only the fill under it is removed, every
       other cell is locked while it is legalized, and the gaps are filled
       again.
     - Rules report and check ``frozen`` on the ECO layout.
   * - R7
     - Cells added by a timing repair after the incremental route are
       never routed, and a repair on estimated parasitics resizes or
       moves cells of release 1.1.
     - high
     - The timing repair stage of the block runs on the changed layout
       between two extractions equal to sign-off's, and routes what it
       adds before fill.
     - Checks ``routing``, ``lvs`` and ``frozen`` on the ECO layout.
   * - R8
     - The incremental route may leave the reserved M7 tracks or move
       clock trunks, which a count of changed nets does not show.
     - low
     - The change is routed with the flow's trunk layer rule, and the
       frozen comparison counts every rerouted net.
     - Rules report on the ECO layout, figure ``nets_rerouted``.
   * - R9
     - A second synthesis may encode registers differently from the
       routed netlist, and only the twelve runs of release 1.1 reach the
       ECO netlist, so a polarity slip on a QN output meets no
       simulation.
     - low
     - Equivalence against the resynthesized patch and against the
       patched RTL, register by register. The STOP runs are also run on
       the ECO netlist. Every register query of the ECO must match once.
     - Checks ``equiv`` and ``rtl``. ``make sim-stop-gates`` (all 18
       runs on the ECO netlist, from three random starts since release
       2.0).
   * - R10
     - A gate that takes all loads of a register output can enter a scan
       chain.
     - low
     - The change only adds loads to register outputs and only moves D
       pins, never a scan input.
     - Scan shift simulation of every chain on the ECO layout.
   * - R11
     - STOP taken from the ``pclk`` side would add an untimed crossing.
     - low
     - STOP is decoded from the ``clk``-side copy of the access, where
       ``START`` is taken.
     - Check ``crossings`` on the ECO configuration.
   * - R12
     - The abstract is compared with release 1.0's, not 1.1's, and says
       nothing of new wires below M7.
     - low
     - The abstract of release 1.1 equals 1.0's, and the abstract check
       also holds it against the ECO layout's own shapes.
     - ``make check-abstract`` on the ECO views.

4 Release 2.0: the 1.3 GHz Grade
================================

The plan of the 1.3 GHz grade (floorplan and constraints, section 14) was
reviewed before its flow ran. G1 to G6 were found first, against the
sign-off configuration, the constraints and the 1.1 layout. R1 to R7 came
from a second reading against the requirements, the specification and
the plan alone, which worked through the port budgets at 769 ps across
corners and modes, hold at FF with faster cells, the SLVT share, the clock
tree, IR drop with the scaled SRAM power and the reset lengths. P1 and P2
were found while the grade was built. The faults are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The shared block file held the ``[[mode]]`` entries, with
       ``func`` reading ``constraints/func.sdc`` at 909 ps. An included
       entry cannot be overridden, so a grade configuration that
       includes the file is timed at 909 ps and fails ``sdc`` against
       the locked 0.769 ns, with power and IR at 1.1 GHz.
     - high
     - The modes stand in each configuration. The grade's ``func`` mode
       reads ``constraints/func_1300.sdc`` (769 ps), which sources the
       shared constraints, and the grade's CI constraint checks read it.
       The 1.1 and 1.2 final DEFs are byte-equal after the change.
     - Checks ``sdc`` and ``slack`` of ``xre_1300``. The DEF hashes in
       the run record of release 2.0.
   * - G2
     - The scan port budget was 0.3 of the period: 230.7 ps at 769 ps,
       under the 0.27 ns of the ``scan_*`` entry, so ``sdc`` fails on
       17 ports.
     - high
     - Each mode's constraints set the scan budget in ps: 272.7 ps in
       both ``func`` files (the 1.1 value), 3,000 ps in ``shift``.
     - Check ``sdc`` of all three configurations.
   * - G3
     - Before the tree, port delays and register clocks are ideal. The
       three failing classes read +6.7, +1.5 and +1.9 ps at placement at
       769 ps, against -28.4, -12.1 and -7.1 ps routed.
     - high
     - Every idea is judged after the clock tree or at global routing,
       with the propagated clock, and the repair margins of those stages
       are aimed at 25 ps of sign-off slack (section 14.5 of the plan).
     - Runs 35 and 36: global-route and extracted figures in the run
       record.
   * - G4
     - A later clock on the port registers gains far less than the 80 ps
       skew limit. The clocks check holds port registers within 38.5 ps
       of the mean arrival, and hold at FF leaves about 10 ps on the
       inputs of ``u_hostq.ready_q``.
     - high
     - The plan states both bounds. The port class is closed by
       synthesis at 769 ps, Vt and sizing of its cones, with the
       registers left where the tree puts them.
     - Check ``clocks`` of ``xre_1300``, own clock-tree check on the
       grade's layout.
   * - G5
     - Under ``--release`` nothing may be open, so a grade with a row in
       ``signoff/pending`` cannot pass it.
     - low
     - In that case the release run passes ``xre`` and
       ``xre_sweep_stop`` at ``--release``, the grade's run ends in
       SIGNOFF OPEN with only its listed rows open, and the README says
       so.
     - The release run of release 2.0.
   * - G6
     - The grade's bench would run at the 909 ps of a copied
       ``design.json``, so the 6.5 to 1 clock ratio is never simulated,
       and 24 ``clk`` cycles no longer cover 4 ``pclk`` cycles.
     - low
     - The grade's ``design.json`` gives ``clk`` at 0.769 ns, and its
       bench, gate-level and stop runs use it. The reset length is
       restated (R1).
     - Check ``bench`` and ``gatesim`` of ``xre_1300``. ``make sim-stop``
       and the gate-level stop runs at 0.769 ns.
   * - R1
     - The specification gave ``rst_n`` a minimum of 24 ``clk`` cycles
       and 20 ns, while its own derivation needs 3 ``pclk`` periods, and
       the plan asked 27 cycles at 1.3 GHz. The testbench holds the
       reset over 25 ``clk`` edges and at least 4 ``pclk`` edges, 19.2 ns
       in most resets at 1.3 GHz, so it tests below the stated minimum.
     - high
     - The minimum is stated once, in edges that hold at both grades
       and that the testbench holds exactly (specification, section
       3.2), with the derived lengths in ns for each grade.
     - Runs ``reset_clk``, ``reset_pclk`` and ``reset_both`` at 0.909
       and 0.769 ns.
   * - R2
     - The specification gave only 1.1 GHz figures for the clock, the
       ``eg_ready`` tree budget (472 ps, 332 ps at 769 ps), the SRAM
       power and the APB access length.
     - low
     - Sections 3.1, 7.1, 8.5 and 9 of the specification give the
       1.3 GHz grade's figures.
     - Document only.
   * - R3
     - The plan's arrival of ``u_hostq.ready_q`` (14.2 ps before the
       mean, from the 35.1 ps offset) disagrees with the 7.6 ps that it
       quotes for the port registers in the clocks check.
     - low
     - The offset is mostly the 5% derate on two clock paths without a
       common part. The plan now takes the grade's port register
       arrivals from its own sign-off.
     - Check ``clocks`` of ``xre_1300``.
   * - R4
     - The aim of +25 ps is the goal plus 15 ps, but the estimate's
       optimism at the SRAM inputs reaches 16.2 ps, so an SRAM input
       end left at the aim could read +8.8 ps.
     - low
     - The aim holds for classes whose tail is 15 ps or less. The SRAM
       write class projects to +40 ps and is read in the grade's paths.
     - ``make paths`` on the grade's layout.
   * - R5
     - The plan's XOR2 delays averaged the two arcs. The slower arc is
       26.7 ps in SLVT, so seven levels take 196 ps, not 157 ps.
     - low
     - The table gives the slower arc. The CRC projection rests on a
       timer trial and does not change.
     - The grade's CRC paths in its sign-off.
   * - R6
     - 78 ends below the aim (48 ``skid_entry`` enables behind
       ``hrq_valid``, 25 behind ``cmd_ready``, 5 ingress ends) had no
       method or projection.
     - low
     - The plan lists them. The grade's synthesis and repair at 769 ps
       closed them with the other port ends.
     - The grade's worst paths by class.
   * - R7
     - The cone's SS-to-FF ratio was given as 3.9, where the figures
       next to it give 6.6 and the trials 2.2 to 2.5.
     - low
     - The text uses the trials' ratio.
     - Document only.
   * - P1
     - The pin placer moved 531 pin shapes with the grade's netlist, so
       its abstract differed from release 1.0's.
     - high
     - A grade places every signal pin from the release 1.0 abstract
       (``pin_abstract`` in its settings).
     - ``make check-abstract`` and its comparison on the grade's views.
       Check ``rebuilt`` of ``xre_1300`` (abstract).
   * - P2
     - The layout leaves ``scan_en`` free, so in ``func`` its paths into
       the ``pclk`` scan enables fall under the one-period crossing
       bound after the 272.7 ps budget, -25 ps at 769 ps, and setup
       repair sizes chain 8 up (96 hold buffers on 98 flops in 1.1).
     - low
     - The grade's layout drops the ``func`` setup paths from
       ``scan_en``, which is held at 0 in ``func`` and timed at 10 ns in
       ``shift`` by sign-off.
     - Own hold-buffer count of the grade by class. Sign-off's ``shift``
       mode timing.

5 Release 3.0: the Ten-Slot Derivative
======================================

The plan of the derivative ``xre_slots10`` (floorplan and constraints,
section 15) was reviewed before its release build. D1 to D3 were found
first, against the shared sign-off file, the power grid script and the
floorplan script. R1 to R6 came from a second reading against the
requirements, the specification, the locked limits and the plan alone,
which recomputed the outline, the row and band heights, the pin regions,
the port budgets at both corners, the clock plan with its derates, scan,
the feeds and the grid, and the slot-number hazards. P1 to P3 were found
while the derivative was built and signed off. The faults are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The shared block file fixed 36 feeds per net for the block's
       238.84 x 159.84 um die, and an included entry cannot be
       overridden. On the derivative's 261.198 x 174.960 um die the
       north 42.7 um beyond the last row and the east 33 to 38 um beyond
       the last column are unfed, slot 9's SRAM and the whole north band
       among them.
     - high
     - The feeds stand in each configuration. The block's 36 per net
       are unchanged in ``xre``, ``xre_sweep_stop`` and ``xre_1300``.
       The derivative has 52 per net by the block's rule (13 columns 20
       um apart, four rows 27.7 um from the south and north edges and
       39.9 um apart), given in the integration notes.
     - Check ``ir`` of all four configurations, the 1.1, 1.2 and 2.0
       figures unchanged.
   * - D2
     - The denser grid went to the host queue by master. The map queue
       at the north edge reaches 26.5 um beyond the top feed row, and
       the block's host queue, 5 um below its first row, dropped VSS
       1.79% in the block's first closure run.
     - high
     - Every SRAM that reaches beyond the span of the feed rows gets the
       denser grid, chosen by its place (``feed_rows`` in the settings).
       In the derivative that is the host queue and the map queue, in
       the block the host queue alone, and the block's grid is
       byte-equal.
     - Check ``ir`` of ``xre_slots10`` and the worst-drop location in
       the run record.
   * - D3
     - The floorplan script put both end macros in the north band
       corners above eight slots, with a south band of 35.5 um, and the
       floorplan check skipped the end macros above eight slots.
     - low
     - The script derives the arrangement from the macro sizes: a closed
       row where both end macros fit, else the remap table at the west
       end of the row and the map queue in the north band under the map
       update pins. The check tells the two apart by the map queue's
       place and holds end macros, band heights, ingress pins and pin
       sides for both.
     - ``make check-floorplan`` on both layouts, CI on the derivative's
       placed design, and the failing cases
       ``floorplan_map_queue_south``, ``floorplan_band_height`` and
       ``floorplan_ingress_shifted``.
   * - R1
     - SRAM clock pins two buffer levels up arrived at 206.7 ps against
       the latest register's 265.2 ps on the tree's estimates. Sign-off
       reads the latest late arrival against the earliest early one,
       and the first routed build read a derated skew of 87.3 ps against
       the 80 ps limit, while the tree stage's check of late arrivals
       alone passed it.
     - high
     - An SRAM clock buffer moves down a level while its SRAM would be
       clocked more than 58 ps ahead of the latest register
       (``sram_clock_lead``). The tree stage stops on the derated skew,
       1.05 times the latest less 0.95 times the earliest arrival. The
       routed derivative reads 67.1 ps at SS, with 667 SRAM-input hold
       buffers.
     - Own clock-tree check on the routed derivative at every corner
       and mode (run 42). The tree stage's report ``cts_macros.rpt``.
   * - R2
     - Slot numbers 10 to 15 index past every ten-entry array, and a
       synthesis that folds the index could alias slot 12 onto slot 4.
       Writes of ``ACTIVE_SLOTS`` above 10 must store 10.
     - medium
     - None in the RTL, which stays as released. The discard is decided
       by the ingress lookup, filled only below ``SLOTS``, and the
       bench reads ``SLOTS`` from the reset value of ``ACTIVE_SLOTS``,
       injects a beat with slot number ``SLOTS`` and writes every value
       0 to 15. Slot numbers 11 to 15 are not each injected.
     - The bench runs of ``xre_slots10`` on its RTL and netlists, and
       its equivalence proof against the copy at ``SLOTS`` = 10.
   * - R3
     - A derivative built from ``rtl/`` at its default of eight slots
       would be signed off against the block's RTL.
     - medium
     - None needed. The derivative's copy is ``rtl/`` with the sweep-stop
       patches and a one-line patch of the ``SLOTS`` default, and its
       ``design.json`` names the copy, which the bench, the mutants,
       coverage and equivalence read.
     - Check ``design`` of ``xre_slots10``. The floorplan log counts 10
       slots and 13 SRAMs.
   * - R4
     - The east accumulator reaches 13.3 um beyond the last VSS feed
       column and 8.3 um beyond the last VDD column, and the position
       rule looks at the rows only.
     - low
     - No grid change. A rule in x would also take the block's map
       queue, which ends beyond the block's last column, and move the
       released grids. The derivative's worst drop is in the south-west
       corner by the host queue, not at the east pair.
     - Check ``ir`` of ``xre_slots10`` and the worst-drop location in
       the run record.
   * - R5
     - The region of ingress port 1 (86.7 to 132.1 um) overlapped the
       ``clk`` and ``rst_n`` window at the middle of the south edge
       (128.6 to 132.6 um).
     - low
     - The derivative's ingress regions keep 4 um clear beside the clock
       and reset window.
     - ``make check-floorplan`` (clock pins within 5 um of the middle,
       ingress pins in their quarter).
   * - R6
     - The plan gave two cell counts for the netlist that fixes the
       outline.
     - low
     - The plan gives 42,687 instances, 42,674 cells and 13 SRAMs, once.
     - Document only. ``make check-utilization``.
   * - P1
     - Snapping to the track grid brought the backs of two pairs within
       1.96 um of each other, under the 2 um halo.
     - low
     - A pair that snapping brings within the halo steps one site east.
     - ``make check-floorplan`` on the derivative.
   * - P2
     - Slower SRAM clock buffers, chosen to hold the lead on the tree's
       estimates, took far longer once routed globally: the map queue's
       BUFx3 stage read 84.2 ps at FF, which clocked that SRAM 36 ps after
       its flops, and 849 SRAM-input hold buffers remained.
     - medium
     - Every SRAM clock buffer is a BUFx16f, and only its level is
       chosen.
     - Own hold-buffer count by class on the final layout (at most 708,
       in ``make signoff``).
   * - P3
     - At ten slots the 1.2 bench caught 25 of the 30 mutants drawn, one
       short of the bar. Generation wrap, the oldest-slot choice and
       forwarding on bank 8 were not reached, which the block's
       backpressure run reaches with eight slots. The six stop runs and
       other seeds caught none of the five.
     - high
     - The derivative's copy takes ``flow/slots10_bench.patch``, whose
       test ``slot_cycle`` runs after the apb test in the apb run, since
       the bench has twelve runs at most. It catches 3 of the 5, and
       mutants 1 (the expiry threshold moves by one cycle, which the
       specification leaves open at the ports) and 23 (equivalent under
       legal use, a survivor of the block too) remain.
     - Check ``mutants`` of ``xre_slots10``.

6 Release 1.3: the Spare-Cell Revision
======================================

The plan of release 1.3 (floorplan and constraints, section 16) was
reviewed from its outline before the revision was built. S1 to S5 came
from one reading, which worked the scan checks, the ECO route of release
1.2, the setup cost of a spare at the distance bounds, the pool's size
against the area goal, and the clock domains beside the register file
through the plan. The faults are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The flow and the scan checks find scan flops by the SDFH master
       (the stitch in ``flow/place_global.tcl``,
       ``flow/scan_restitch.tcl``, ``scripts/check_floorplan.tcl`` and
       ``scripts/scan_shift.tcl``). With 64 spare SDFH flops created after
       the stitch, SI and SE tied, the floorplan check finds 10,771 of
       10,835 scan flops on a chain and fails. The restitch after the tree
       then splices the spares into the chains with SE still tied low, so
       in shift each loads its tied D and the shift simulation fails. A
       plain DFFHQN spare fails the check that plain flops are
       synchronizer stages only.
     - high
     - The spare flops join the chains. The islands are created after
       global placement and before the stitch, with SE on ``scan_en``,
       SI and QN stitched and restitched by the existing scripts, and
       only D tied. The spares are the RVT SDFHx1 that the tree stage
       leaves on every scan flop.
     - ``make check-floorplan``, the scan shift simulation, the spare
       pool check (``make check-spares``). The floorplan check passed on
       the placed revision of run 46. In run 48 the nine chains hold all
       10,857 scan flops, 86 of them spares.
   * - S2
     - A fix that adds a load to a crossbar or gather bit (M5 to M7 over
       about 200 um) is routed by the ECO route of release 1.2, which
       removes the bit's whole wire and routes it again, with router
       violations. The ``[frozen]`` check of the layers from M5 up fails.
       The router also moves neighbouring nets and trunks, whatever their
       wire type.
     - high
     - The metal-only route of the plan (section 16.2): a scratch
       session on the final DEF that holds every untouched net, the
       trunks and the supply as special wiring, cuts only the pieces of
       a removed load below M5, routes only the new branches below M5
       (wire on M2 to M4 since R6), and splices the result back into the
       DEF.
     - The metal-only route trial of the run record for release 1.3 on
       the routed database of run 48 (the ``[frozen]`` check of the
       layers from M5 up).
   * - S3
     - At the smallest masters (the xp cells on dont_use), a spare 30 um
       from its load drives about 5.7 fF. NAND2xp33 RVT then takes about
       130 ps at SS, and the old driver about 25 ps more for the new
       branch. A gate added to ``hrq_valid`` into ``ready_q`` (+111.6 ps
       in release 1.2) would end near -48 ps, and an XOR term into
       ``crc_q`` (+132.9 ps) near -1 ps.
     - high
     - The logic is LVT at x1, and x2 for BUF, AND2 and OR2. The plan
       states its cost at SS (section 16.4): 87.8 to 124.6 ps at the 30
       um bound and 61.5 to 89.8 ps at 20 um, with the wires, the old
       driver and the register's setup time. The port and CRC registers
       get the 20 um bound.
     - The cost table of ``scripts/spare_cost.tcl``, the distance items
       of ``make check-spares`` (on the final layout of run 46, rows
       29.13 um, port registers 19.28 um and CRC registers 16.58 um at
       worst), the costs measured in the metal-only route trial.
   * - S4
     - The outline counted about 20 cells an island, where the listed
       island holds 18. About 32 islands are then 576 cells (1.3% of the
       placed cells) and about 73 um2, which leaves about 54 um2 of the
       7,500 um2 goal over the 7,373.8 um2 of release 1.2.
     - low
     - The figures are derived from the pool as built (section 16.8).
     - The contents item of ``make check-spares`` and sign-off's cell
       area goal. As built in run 48, 43 islands, 817 cells and 100.94
       um2, with 7,481.0 um2 of cells at the final stage, 19.0 um2 under
       the goal.
   * - S5
     - The clk-side register decode sits at x 7 to 8.5 um, y 73 to 97
       um, beside the remap table, where the APB logic also sits. Islands
       there that carried only ``pclk`` flops would leave the nearest
       ``clk`` spare flop about 35 um away.
     - low
     - Islands beside the register file carry one ``clk`` and one
       ``pclk`` flop, and the distance bound is checked for each flop
       domain.
     - The per-domain item of ``make check-spares`` (on the final
       layout of run 46, ``clk`` registers within 28.00 um and ``pclk``
       registers within 28.21 um of an island with a flop of their
       clock).

After the first builds (runs 45 and 46), section 16 of the plan was
reviewed again by a reviewer who had no part in it and got only the
requirements, the specification and the plan. The reviewer worked cases
through the plan and recomputed its figures. The findings (R1 to R8) are
given in the following table, with the runs of the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A term added to the 128-bit CRC-32C update (Castagnoli,
       0x82F63B78 reflected) changes 11 to 23 next-state bits for each
       data bit (15.9 on average) and 13 to 21 for each state bit, and
       every changed bit needs an XOR in its ``crc_q`` cone. About three
       islands lie within 20 um of the CRC registers, which gives at most
       6 XOR-type gates, or 9 with AOI22 and inverters.
     - high
     - None. A group of 24 XOR2x1 within 10 um of the CRC registers (4.2
       um2) with a capacity demand in the cover was proposed and not
       taken. A change of the CRC update itself (a new polynomial or
       input bit over 128 bits) is beyond a metal-only fix and needs a
       base-layer revision. When this was decided, the cell area goal
       left about 8 um2 once the delay cells were in (run 48 came to
       19.0 um2 under it). The pool serves
       fixes of a few gates on one CRC bit (a missing or wrong tap) and
       on the check compare, and the plan lists the limit (section
       16.9).
     - Document only (the plan and the release notes). The CRC item of
       ``make check-spares`` holds the 20 um bound.
   * - R2
     - A new short path misses hold at FF. A new register stage into an
       SRAM input reads -4 to +12 ps, and a register through a gate into
       a spare flop on another leaf +9 to -10 ps, before the difference
       of the clock leaves. A metal-only fix cannot add a cell, and the
       islands had no delay cell.
     - high
     - Each island gains one HB2xp67_ASAP7_75t_R (role ``delay``, 0.27
       um wide, 0.0729 um2) on its low tie net. At FF it adds 35.0 ps of
       hold at 10 um and 61.6 ps at 30 um (plan, section 16.4).
     - The contents item of ``make check-spares``. The hold at FF of
       each inserted spare in the metal-only route trial.
   * - R3
     - No spare keeps +100 ps of setup on the worst port, CRC or
       ``other`` end in the next release, because the cheapest at 10 um
       costs 33.4 ps with the derate. The plan's sentence that the next
       ECO sets its setup goal from the cost table would lower a goal.
     - medium
     - The sentence is removed. The plan states that a fix on those ends
       cannot keep +100 ps and that the next release's goals are those
       of its locked limits (section 16.4), and lists the limit (section
       16.9). No goal is changed.
     - Document only. The locked limits of the next release.
   * - R4
     - The bounds are measured to the island's box, and a cell at the
       far end of a row lies up to 4.4 um farther. The watchdog end with
       an XNOR2 at 34.4 um reads -7.8 ps, and the host request end with
       an XOR2 at 24.4 um +2.2 ps. Registers move up to 16.5 um after the
       cover.
     - medium
     - Partly fixed. XOR2, XNOR2 and AO22 stand beside the flops in the
       middle of the rows, so a register at a measured distance d lies
       at most d + 3.0 um from them. The bound stays measured to the
       box, on which the cover and the check agree. The cells at the row
       ends (INV, BUF, NOR2, OR2) remain up to d + 4.1 um away (section
       16.5).
     - ``make check-spares`` on the final layout in ``make signoff`` and
       on the legalized placement in CI.
   * - R5
     - Only two ``pclk`` spare flops, 31 um apart, serve the register
       file, so a 2-bit ``pclk`` field or a new ``pclk`` event of 5 flops
       is not served. A new synchronizer built from scan spares breaks
       the rule that synchronizer stages are plain flops.
     - medium
     - Partly fixed. Every island within 28 um of a ``pclk`` register
       carries a ``pclk`` flop (7 islands in run 48). Plain DFFHQN
       spares for synchronizers are not taken, because a plain flop
       outside a synchronizer fails the floorplan check (S1). A new
       clock-domain crossing is a base-layer change, and the plan lists
       it (section 16.9).
     - The per-domain item of ``make check-spares``. The island report
       of the global placement stage.
   * - R6
     - The metal-only route would lay M1 wire, which section 11 keeps
       out of the routing since rule V0.M1.AUX.3 failed at sign-off (run
       11). With M1 excluded and M5 frozen, M3 is the only vertical
       layer.
     - medium
     - The metal-only route lays wire on M2 to M4 only and uses M1 for
       pin access (sections 16.1 and 16.2).
     - The metal-only route trial, which reports its use of M3 and the
       router's violation count.
   * - R7
     - Section 16 mixed counts from two builds.
     - low
     - The section gives the figures of one build, run 48, throughout.
     - Document only.
   * - R8
     - The restitch removes repeaters that drive nothing, and a spare
       BUF or INV drives nothing.
     - low
     - None needed. The spare logic is dont_touch and stays.
     - The contents item of ``make check-spares``, which counts every
       role of every island on the final DEF (774 of 774 in run 46).

7 Release 1.4: the STOPPED Status ECO
=====================================

The plan of release 1.4 (floorplan and constraints, section 17) was
reviewed twice. F1 to F4 came from one review of the plan's outline,
before the change was built. G1 to G10 came from one design review of the
section by a reviewer who had no part in it and got only the
requirements, the specification and the plan, and who worked cases
through it and recomputed its figures. The findings are given in the
following table, with the runs of the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - After a stopped sweep STOPPED is 1, and firmware reads REMAP[1] at
       0x404. The tunnel's word address is 0x101, so address[3:0] is 1.
       A read leg decoded from address[3:0] = 1 and a read alone also
       loads on the remap arm of the read-data register, so
       REMAP[16n+1] reads its block bit 3 ORed with STOPPED, a
       read-modify-write stores a wrong block, and equivalence with the
       patched RTL fails on that bit.
     - high
     - The read leg takes the point ``register_idle``, which is 0 only
       while the reset is released, the tunnel is busy and address bits
       9:8 are not 01, so a remap access never loads STOPPED.
     - Run ``stop_status``, which reads REMAP[16n] to REMAP[16n+2], n = 0
       to 15, with STOPPED 1. The fault ``status_no_arm`` fails it
       ("REMAP[1] with STOPPED 1: register 404 reads 6b7f3f8f, expected
       6b7f3f87"). Check ``equiv`` in runs 55 and 57.
   * - F2
     - A load joined by a new V4 onto its net's own M5 wire fails the
       ``[frozen]`` check of the layers M5 to M9, because sign-off
       records a via on its bottom and top layers, so a new or removed
       VIA45 is a change of M5.
     - high
     - Every join is on the net's own M2 to M4 wire or on a via pad
       below M5 that no other shape of the net covers, and no VIA45 is
       added or removed. A net with no clear join and no wire above M4
       is routed anew on M2 to M4.
     - Check ``frozen`` (13 of 13, layers M5 to M9 and V5 to V8) in
       runs 55 and 57. The mask check (only M2, V1, V2, M3, V3 and M4
       changed) and the net check.
   * - F3
     - ``choose_sweep`` is registered, so in one cycle the walker can
       take SWEEP_LAST while the STOP write raises ``stop`` and the
       pending sweep is still 1. A set term of ``stop`` and the pending
       sweep alone sets STOPPED, although the commands, chunk and record
       of SWEEP_LAST follow.
     - medium
     - The set term excludes a take of the last stripe in the write's
       cycle: set = (P and stop) and OR2(not L, not T), one gate more.
     - Run ``stop_status`` steps the STOP write from 3 cycles after to 5
       cycles before the epoch end at which SWEEP_LAST is due, alone and
       third in flight, fails unless one offset takes SWEEP_LAST and the
       next does not, and checks the records after every stop run. The
       fault ``status_plain_set`` fails it (at offset 0).
   * - F4
     - In the 1.2 layout the walker's pending-sweep register and the
       tunnel's decode lie about 37 to 46 um apart, beyond the 30 um
       bound and the 10 to 30 um cost table.
     - medium
     - The cost script runs at each branch's real added length, and
       each new path is judged by the stage's slack and by sign-off
       against the goals. In release 1.3 the walker's terms lie 25 to 29
       um from island 14.
     - ``make status-paths`` (each new load's setup at SS and hold at FF
       beside its cost, failing under +100 or +20 ps). Check ``slack``
       in runs 55, 56 and 57.
   * - G1
     - Only the new pins were timed. ``reset_released`` gains 25.2 um of
       wire and two AO22 pins, about 6 fF, which would cost each old
       load of that net 20 to 28 ps of setup. Seven nets are routed
       anew, which changes the wire to their old loads, and the base
       layout's FF hold of +21.0 ps leaves 1.0 ps over the goal.
     - high
     - Sign-off times every end of the layout with 5% OCV, and the
       stage's report gives the whole layout's worst setup and hold. Run
       55 read +19.2 ps of hold at four input-port ends. The cause was
       no joined net's load: the change moved the mean clock arrival
       from which the port budgets count by 0.9 ps. Four delay cells
       close them (floorplan and constraints, section 17.4).
     - Check ``slack`` (hold +19.2 ps in run 55, +20.3 ps in runs 56
       and 57).
   * - G2
     - ``read_data_next`` through the AO22 to ``read_data_q[3]`` reads
       +117.7 ps at SS in the flow's extraction. With an arrival of about
       740 ps, a 5% late derate takes about 37 ps and the early derate on
       the capture leaf 5 to 12 ps, which leaves about +70 to +80 ps,
       under the +100 ps goal.
     - high
     - None needed. Sign-off's derated worst setup is +141.0 ps, and its
       worst end lies elsewhere. The +117.7 ps is the flow's figure
       without OCV.
     - Check ``slack`` in runs 55, 56 and 57.
   * - G3
     - The F3 fix matters only when the STOP write falls in the exact
       ``clk`` cycle of the take of SWEEP_LAST, once in 4,096 x N cycles
       behind a 5 to 7 ``pclk`` crossing. A random test almost never
       reaches it, a mutant without ``not (T and L)`` survives, and the
       plan named no bench change.
     - high
     - The bench patch models STOPPED at every STATUS read and steps the
       STOP write across the take (see F3). The exact cycle is inferred
       from the boundary between taken and not taken, which is listed as
       a weakness of the bench.
     - Run ``stop_status`` on the RTL and at gate level (seven runs,
       three random starts). The fault ``status_plain_set``. Check
       ``mutants`` (2 of 2), with survivor 104 in ``choose_sweep``'s
       ``~sweep_start`` term listed as likely equivalent and not proved.
   * - G4
     - The read leg decodes only address[3:0], so a read of word 0x051
       (byte 0x144) or 0x201 (byte 0x804) loads STOPPED into
       ``read_data_q[3]``. If the patched RTL decoded the full address, a
       register-matched equivalence check would fail on that register.
       The spare flop must also be matched to the RTL's register, and
       the copy of ``address_2_n`` could be a register of another clock.
     - medium
     - None needed. The RTL's register decode uses address[3:0] only,
       as the gates do. Sign-off's equivalence compares register by
       register and maps the spare flop to ``u_cdc.status_stopped``. The
       copy of ``address_2_n`` is a ``clk`` net behind a pair of
       inverters.
     - Checks ``equiv`` and ``crossings`` in runs 55 and 57.
   * - G5
     - Branches of up to 74 um on M3 and M4 end on x1 gate inputs. The
       router's antenna repair inserts diodes, which a metal-only change
       cannot place, and a jump to M5 is not allowed.
     - medium
     - None needed. The kit has no antenna rules, so sign-off's antenna
       check does not apply. The stage adds no diode and places nothing.
     - Sign-off's antenna check (not applicable to the kit) and check
       ``frozen`` (``base_layers``) in runs 55 and 57.
   * - G6
     - QN of the x1 RVT spare flop drives its scan segment, routed anew,
       with about 74 um of wire and two NOR2 pins, 15 to 18 fF against
       the 2 fF of the cost model, and no shift-mode hold of QN to the
       next SI is given. Capture differs from release 1.3, so its test
       patterns would mismatch.
     - medium
     - The used flop stays on its chain with ``scan_en`` and its ``clk``
       leaf, and sign-off times the shift mode and checks slew and
       capacitance. The project keeps no test patterns, so none need
       regenerating.
     - The scan shift simulation through the nine chains on the 1.4
       layout. Sign-off's shift-mode timing and slew, capacitance and
       fanout in runs 55 and 57.
   * - G7
     - The mask check fails only on a change outside M2 to M4 and V1 to
       V3, so a router that moves a neighbouring net's M2 to M4 wire
       passes it.
     - medium
     - A net check: every net whose pins or wiring changed must be
       named in the stage's plan.
     - The net check, with none outside the plan on the run-54 layout
       (18 nets changed, 11 added) and on the run-56 layout (26 changed,
       15 added). A plan with its first join left out fails it.
   * - G8
     - The branch was said to run 74 um from island 14 to island 23,
       but by the distances of section 17.2 the islands lie at most
       about 55 um apart. Both loads of the flop's output were costed at
       74 um with a NAND2x1 driver, where the driver is the flop's QN.
       The hold sentence said that every new path passes two gates, but
       ``read_data_next`` gains only the AO22.
     - low
     - The 74 um is the added wire of the whole chain net after it was
       routed anew, and islands 14 and 23 lie about 55 um apart. The
       cost table is a guide, and sign-off's slack judges. The hold
       sentence says that the read-data path gains one gate on an old
       path whose hold only grows.
     - Document only. The stage's report.
   * - G9
     - The join rules left undefined a net with wire on M5 and no clear
       join below M5, such as every crossbar and gather bit, and section
       16.1 still allowed a V4 onto the net's own M5 wire, which F2
       forbids.
     - low
     - Such a net is joined at the nearest place below M5, and the stage
       fails on any violation against a third net. No net of release 1.4
       is of that kind. Section 17.2 replaces the V4 rule of sections
       16.1 and 16.2.
     - The stage's rule check against the start. Check ``frozen`` of
       the layers from M5 up.
   * - G10
     - Island 23, one of three islands that serve the ``clk``-side
       register decode, lost both NOR2, both NAND2, the OR2 and the
       AO22, and the plan named only the 41 untouched islands.
     - low
     - The spares left in each used island are listed in the
       integration notes (section 14.3).
     - ``spares_used.tsv`` and the pool check with the list of used
       spares, which fails on a list with a used spare left out or an
       unused spare added.

8 Releases 1.5 and 3.1: the Port Mends
======================================

The mends of releases 1.5 and 3.1 (release note, section 11) were
reviewed once, after they were written and before the release run, by a
reviewer who had no part in them and got only the requirements, the
specification, interface description and integration notes with their
new text, the RTL before and after the mends and the bench. The reviewer
read the patch against both RTL copies and ran the four runs of the
mends and two directed runs of its own: a port held by the flash model
for a given time, pauses, gaps and random ready, and egress held on the
last rows of a chunk. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The fabric holds one member of an older stripe beyond the latency,
       for example port 0 for 10,000 cycles with ``WATCHDOG`` 4,137. That
       stripe fails, as it should. The next stripe is then the oldest in
       FILL, waits on that port behind the late member and the failed
       stripe's other members, and fails too, and so on while the port
       stays behind: holds of 6,000, 10,000 and 20,000 cycles failed 0, 2
       and 15 further stripes, against 3, 10 and 18 before the mends. The
       documents said the bound did not depend on how long any port is
       held.
     - high
     - None in the RTL. Telling which stripe a silent port owes needs
       each port to follow the tags of its commands in flight, which the
       area goal does not leave room for (7,495.4 of 7,500 um2). The
       specification, section 6.3, and the integration notes, sections
       10 and 15, now give the limit: holds by the engine do not fail a
       healthy stripe, pauses within the latency do not, and a member
       later than the latency can fail the stripes behind it on its
       port.
     - Listed in the release note, section 11.4
   * - H2
     - The latency of the member after a lost member is not defined,
       because the member before it has no last beat.
     - medium
     - Section 6.3 counts from the last beat of the member before it that
       the fabric returns; a lost member does not count.
     - Documents
   * - H3
     - ``CLK_RESET`` is now also set after a ``pclk`` reset alone, so it
       no longer tells firmware that the ``clk`` domain lost its
       configuration.
     - medium
     - Section 7.2 and the integration notes, section 15.1, say so and
       name what tells the two apart: ``CTRL.ENABLE`` at 0 and the
       configuration at its reset values. The statement of section 2 of
       this review that ``CLK_RESET`` records each ``clk`` reset still
       holds; the bit is now set by a ``pclk`` reset alone as well.
     - ``fix_init``, ``reset_pclk``
   * - H4
     - Section 6.3 froze every count while egress holds a drain, but the
       RTL does not freeze once the drain's last row has been read.
     - low
     - Section 6.3 now says so. No healthy stripe failed in the cases run.
     - Documents
   * - H5
     - Section 6.3 said the counts restart at every beat that a port
       takes; the RTL restarts them when a beat passes the tag check.
     - low
     - Section 6.3 now says the tag check.
     - Documents
   * - H6
     - ``xre_sync_reset`` clears asynchronously, against section 3.2,
       which had every register but the reset synchronizers reset
       synchronously.
     - low
     - Section 3.2 now names the two flops of the ``pclk`` domain's view
       of initialization.
     - Sign-off's crossings check, runs 72, 73 and 79
   * - H7
     - The sentence of section 7.2 on a write that starts a sweep was
       unclear, and such a write now lets no stripe start in two cycles,
       where the start alone held one.
     - low
     - Section 7.2 now says two cycles. At one epoch end in 4,097 cycles
       the write can delay one stripe by an epoch.
     - ``fix_ctrl``, CTRL write proof
   * - H8
     - ``STATUS.IDLE``: at the cause, and the RTL matches the text.
     - none
     - None needed.
     - ``fix_idle``
   * - H9
     - With egress held on the last rows of a chunk, a slot starts its
       next stripe before its record is queued, against section 2.3,
       which called the slot free only after its record. Before and after
       the mends alike.
     - low
     - Section 2.3 now says what the RTL does: the slot is free once its
       last row has been read, and ``STATUS.IDLE`` waits for the record.
     - Documents
