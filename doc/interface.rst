================================================================
XRE die-failure rebuild engine: interface
================================================================

1 Ports
=======

1.1 Handshake
-------------

Every data port of XRE is a valid/ready handshake on the rising edge of
``clk``. A transfer happens at the edge at which valid and ready are both
high. The following rules hold at every port.

- A sender keeps valid high and its data unchanged from the cycle in which
  valid rises until the transfer.
- A receiver may hold ready low as long as it likes, and may wait for valid
  before it raises ready.
- XRE's receiving ports (``ing*``, ``hrq``) drive ready from a register.
  Ready may be high while valid is low, and a transfer in the cycle after
  ready falls is never taken.
- XRE's sending ports (``cmd``, ``eg``, ``map``) raise valid whenever they
  hold data, whatever ready is, and take a new word in the cycle after a
  transfer.

1.2 Reset at the ports
----------------------

The following table gives the level of each handshake output during and
after its domain's reset.

================== ====================== =============================================
Output             While in reset         After release
================== ====================== =============================================
ing*_ready         low from the assertion high once initialized (256 cycles of zero
                                          fill after the synchronizer releases)
hrq_ready          low from the assertion high once initialized
cmd_valid          low from the assertion high when a command is issued
eg_valid           low from the assertion high when a drain starts
map_valid          low from the assertion high when a record is queued
apb_pready         low from the assertion high for the first access. An access whose setup
                                          cycle ends at or before the third rising ``pclk``
                                          edge after ``presetn`` rises completes at the
                                          fourth
apb_pslverr        low from the assertion with ``apb_pready`` only
irq                low from the assertion as the interrupt registers give
================== ====================== =============================================

A transfer offered to an input port while its ready is low is not taken
and must be held by the sender. Data held in XRE at the assertion of a
reset is lost.

1.3 Ingress
-----------

Port n takes the member chunks of dies 8n to 8n+7 in the order in which
their commands left the command port, 512 beats each, with ``ingN_last``
on beat 511 and ``ingN_tag`` constant over the chunk. Gaps between beats
are allowed. A port takes at most one beat per cycle, and its ready falls
only when its queue is full, because the slot's bank is busy with another
port's word, or because the head beat waits for a reservation (spec,
section 6.2). Each accepted beat is either XORed into its slot or
discarded. Discarded beats are counted and are never visible elsewhere.

1.4 Command
-----------

One command per member, in the order of spec section 5.4. A turn's
commands leave at its start, one per cycle while ``cmd_ready`` is high. The
flash fabric may take commands at any rate, and the schedule waits for it.

1.5 Host request
----------------

A request is taken whenever ``hrq_ready`` is high. ``hrq_ready`` is low while the host queue is full and until initialization
ends. ``hrq_ready`` may also fall for single cycles while the queue memory
is busy. The queue holds at least 128 requests.
Requests are kept while ``CTRL.ENABLE`` is 0 and start only when it is 1.

1.6 Egress and map update
-------------------------

A chunk leaves as 256 consecutive transfers on ``eg_*``, with no other
chunk's rows between them, followed by its record on ``map_*``. Records
leave in the order of their chunks. Either port may be held by its ready
for any time. The block never drops or repeats a row or record.

1.7 APB3
--------

Accesses follow APB3: ``apb_psel`` with ``apb_penable`` low for the setup
cycle, then ``apb_penable`` high until ``apb_pready``. A ``pclk`` register
completes in the first access cycle. A ``clk`` register or remap entry
crosses to the ``clk`` domain and back, and completes after 5 to 7
``pclk`` cycles while ``clk`` runs at 1.1 GHz, or in 2 when it is
refused. ``apb_prdata`` is valid in
the cycle with ``apb_pready`` of a read. ``apb_pslverr`` is high in that
cycle when the access was refused, and a refused write changes nothing.
An access to an unmapped or unaligned address completes in the first
access cycle. Section 1.2 (row ``apb_pready``) and section 2 give the
edges of an access made just after ``presetn`` rises.

The conditions for ``apb_pslverr`` are given in the following table.

====================================== =======================================
Access                                 Result
====================================== =======================================
Unmapped or unaligned address          ``apb_pslverr``, nothing changes
``clk`` register or remap entry while  ``apb_pslverr`` in the first access
``CLK_STATE.INIT`` is 0                cycle, nothing changes
``clk`` register or remap entry when   ``apb_pslverr``, a write may or may not
the ``clk`` reset is seen during it    have taken effect
Any other access                       OKAY
====================================== =======================================

The register map is that of the specification, section 7. The reset value
and upper bound of ``ACTIVE_SLOTS`` are ``SLOTS``, which differs between
the block and the derivative ``xre_slots10`` (specification, section 6.5,
Slot count).

1.8 Interrupt
-------------

``irq`` is a level, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It
is synchronous to ``pclk``. A status bit stays set until it is written
with 1. An event in the same cycle as that write leaves the bit set.

2 Requests that meet
====================

The outcome where two requests meet on one address or resource is given
in the following table. Where the order is free, every outcome listed is
correct and a checker must accept each.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ingress ports have words for one bank in the same cycle
     - The port earlier in the position order of spec section 5.4 is
       granted. The other waits, and its ready falls once its queue is
       full. Both words are XORed into the slot, and the result does not
       depend on the order.
   * - Two words of one row reach a bank back to back
     - The second word is XORed with the result of the first, which is
       forwarded before it is written. The row holds the XOR of both.
   * - A beat for a slot in DRAIN
     - It waits if it carries the slot's reserved generation, and is
       discarded and counted if it carries any other.
   * - A beat for a slot whose watchdog expires in that cycle
     - The order is free. The beat is XORed in or discarded, and the slot
       is failed either way.
   * - An APB access to the remap table during the zero fill
     - Refused with ``apb_pslverr``, because ``CLK_STATE.INIT`` is 0
       until the fill has ended. The fill is never disturbed.
   * - An APB remap write and a member lookup of the same entry
     - Commands issued after the access completes use the new entry.
       A command of a turn in progress during the access may use the
       old or the new entry.
   * - A host request and the sweep on one stripe
     - Both are rebuilt separately. Each gives a chunk and a record with
       its own host bit, in the order in which the stripes started.
   * - ``CTRL.START`` while ``STATUS.SWEEP_BUSY`` is 1 or ``ENABLE`` is 0
     - Ignored. ``STATUS.STOPPED`` keeps its value (release 1.4).
   * - ``CTRL.STOP`` while ``STATUS.SWEEP_BUSY`` is 1 (release 1.2)
     - The order is free during the access: a sweep stripe may or may not
       start. After it, the sweep's stripes are ``SWEEP_FIRST`` to k in
       order, where k is the highest sweep stripe named by a command
       presented before the access's setup cycle (``cmd_valid`` high,
       taken or not) or the next one. Each gives its
       commands, chunk and record. ``SWEEP_BUSY`` falls and ``SWEEP_DONE``
       is set once all their records have entered the map update queue,
       within 4 ``clk`` cycles of the write when none is left (spec
       section 2.2). ``STATUS.STOPPED`` reads 1 after the access exactly
       when the write leaves a stripe of the range unstarted, which is when
       the sweep names no stripe or k is below ``SWEEP_LAST``, so it agrees
       with the records whichever k is (release 1.4).
   * - ``CTRL.STOP`` written with ``ENABLE`` 0 (0x4 or 0x6) while a sweep
       is busy
     - The sweep stops as above. No stripe, sweep or host, starts after
       the ``clk`` cycle in which the write is performed until ``ENABLE``
       is set again, and the sweep's started stripes finish. A stripe
       that starts at an epoch end in the write's own cycle was chosen
       before the write (spec section 7.2).
   * - ``CTRL.START`` and ``CTRL.STOP`` in one write
     - No sweep starts, and ``SWEEP_DONE`` is not set by the write, even
       with ``SWEEP_FIRST`` greater than ``SWEEP_LAST``. A busy sweep
       stops. ``STATUS.STOPPED`` is set when the write leaves a stripe of
       the busy sweep unstarted, and keeps its value otherwise (release
       1.4).
   * - ``CTRL.STOP`` while no sweep is busy, or after the sweep's last
       stripe has started
     - Nothing changes but ``ENABLE``. ``STATUS.STOPPED`` keeps its value
       (release 1.4).
   * - ``CTRL.STOP`` performed in the ``clk`` cycle in which the stripe
       ``SWEEP_LAST`` starts (release 1.4)
     - ``SWEEP_LAST`` has started and ``STATUS.STOPPED`` is not set. The
       commands, chunk and record of ``SWEEP_LAST`` follow, and the sweep
       ends as at its normal end.
   * - ``CTRL.STOP`` while host requests are queued
     - Host requests are not affected. From the next stripe start on,
       they are taken as when no sweep runs, whatever ``HOST_RATIO``.
   * - ``CTRL.START`` or a second ``CTRL.STOP`` while a stopped sweep
       drains
     - Ignored. ``START`` needs ``SWEEP_BUSY`` at 0. ``STATUS.STOPPED``
       keeps its value (release 1.4).
   * - ``CTRL.START`` after a stopped sweep has ended
     - A new sweep begins at ``SWEEP_FIRST``, which may have been written
       after the end. A write that starts the sweep clears
       ``STATUS.STOPPED`` in its own ``clk`` cycle, so a ``STATUS`` read
       after the access gives 0 (release 1.4).
   * - A ``clk`` reset while a stopped sweep drains (release 1.2)
     - The sweep ends with the reset and ``SWEEP_DONE`` is not set.
       Stripes not yet drained give no record, and ``SWEEP_BUSY`` reads 0
       once the ``clk`` domain is initialized again (spec section 3.3).
       ``STATUS.STOPPED`` then reads 0 as well (release 1.4).
   * - A ``clk`` reset less than 16 ``clk`` cycles and 3 ``pclk``
       periods after a sweep has ended, stopped or not
     - The order is free. ``SWEEP_DONE`` may or may not be set.
   * - ``SWEEP_FIRST`` greater than ``SWEEP_LAST`` at ``START``
     - The sweep has no stripe. It ends at once and sets ``SWEEP_DONE``.
       ``STATUS.STOPPED`` is cleared (release 1.4).
   * - ``CTRL.ENABLE`` cleared while stripes are in progress
     - Stripes already started finish. No new stripe starts until
       ``ENABLE`` is set again, and a paused sweep then goes on where it
       paused.
   * - The first stripe after a ``clk`` reset or a change of
       ``ACTIVE_SLOTS``
     - The order is free. It may take any active slot, and the rotation
       goes on from there.
   * - A read of a ``clk`` register when ``rst_n`` asserts during it
     - It completes with ``apb_pslverr``, or with OKAY and the value read
       before the reset, never with a value from after it.
   * - A ``clk`` register or remap access whose setup cycle ends at or
       before the fourth rising ``pclk`` edge after ``presetn`` rises
     - It completes with ``apb_pslverr`` and changes nothing, because the
       ``pclk`` domain's view of ``CLK_STATE.INIT`` passes a two-flop
       synchronizer again and reads 0 until then. ``IRQ_STATUS.CLK_RESET``
       and ``INIT_DONE`` are set (spec section 7.2).
   * - A ``RELOC_BASE`` write while a chunk drains
     - The order is free. That chunk's record carries the old pointer or
       the new base. When it carries the old pointer, the next record
       carries the new base. When it carries the new base, the next record
       carries the base plus one.
   * - A remap entry read while ``STATUS.STOPPED`` is 1 (release 1.4)
     - The entry reads exactly as stored. This includes REMAP[16n+1]
       (0x404 + 64n), whose address bits [5:2] equal those of
       ``STATUS``. ``STOPPED`` appears in bit 3 of ``STATUS`` alone.
   * - A counter read while it counts
     - The value in the ``clk`` cycle in which the access is performed.
   * - Two slots finish in the same cycle
     - The lower slot drains first.
   * - A reset while a word is in a bank pipeline or a row in egress
     - The word or row is lost. The zero fill clears every slot.
