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
