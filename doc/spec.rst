================================================================
XRE die-failure rebuild engine: specification
================================================================

1 Design
========

XRE rebuilds the chunks of a failed flash die in a 16-channel SSD
controller. Data is striped over 32 dies with one XOR parity member per
stripe, so the lost chunk of a stripe equals the XOR of its 31 surviving
members. When firmware declares a die dead, the engine walks a programmed
range of stripes. For each stripe it commands reads of the 31 surviving
members in 4 KiB chunks, XORs them into an accumulator slot, drains the
rebuilt chunk to relocation with a CRC-32C check, and sends a 64-bit
relocation record to the FTL. Host reads that hit the dead die are rebuilt
on demand and are interleaved with the sweep at a programmed ratio. There
is one engine per controller.

The block is hardened as one level, ``xre``, on ASAP7. It contains
``SLOTS`` accumulator slots, each a 256 x 128 SRAM, and three further
SRAMs: a 128 x 64 host request queue, a 256 x 32 remap table and a
256 x 64 map update queue. ``SLOTS`` is a parameter of the top level, and
a derivative with more slots, ``xre_slots10``, is built from the same RTL
(section 6.5).

At full ingress the engine accepts 32 bytes per cycle and finishes one
rebuilt chunk every 4,096 cycles plus turn overhead. The goal is at most
4,200 cycles per chunk, measured as stated in section 5.4, with any
number of active slots from 4 to ``SLOTS``.

2 Normal operation
==================

2.1 Start-up
------------

After ``rst_n`` is released, whatever ``presetn`` is, the engine writes
zero to every row of every accumulator and to every remap entry, one row per cycle for 256
cycles. It is then initialized. Firmware waits for ``CLK_STATE.INIT``
(or the ``INIT_DONE`` interrupt), loads the configuration registers and
the remap table, and sets ``CTRL.ENABLE``. No stripe starts while
``ENABLE`` is 0.

2.2 Sweep and host rebuilds
---------------------------

A write of 1 to ``CTRL.START`` starts a sweep over the stripes
``SWEEP_FIRST`` to ``SWEEP_LAST`` inclusive, in increasing order. Host
rebuild requests arrive on the host request port at any time after
initialization and wait in the host queue. At every stripe start the
walker takes a host request if the queue is not empty and either no sweep
is running or at least ``HOST_RATIO`` sweep stripes have started since the
last host stripe. Otherwise it takes the next sweep stripe. A ratio of 0
gives host requests priority. A request takes part in the choice at a
stripe start from 5 ``clk`` cycles after its transfer. The sweep ends when
every stripe of the sweep has been drained, which sets
``IRQ_STATUS.SWEEP_DONE``.

A write of 1 to ``CTRL.STOP`` ends a busy sweep early, for example when a
second die of the same stripes fails or the dead-die declaration is
withdrawn. ``STOP`` is new in release 1.2. A stripe starts when it is
allocated a slot at an epoch end, and is seen at the ports by its first
command. No sweep stripe starts after the access has completed, while one
may or may not start during it. The access begins with its APB setup
cycle. Seen at the ports, the sweep's stripes are ``SWEEP_FIRST`` to k in
order, where k is either the highest sweep stripe named by a command
presented before the access began (``cmd_valid`` high, taken or not) or
the next one. The first command of k may come
after the access, for example while ``cmd_ready`` is low. Each of these
stripes gives its commands, chunk and record as usual, and the sweep then
ends as at its normal end. ``SWEEP_BUSY`` falls and ``SWEEP_DONE`` is set
once the records of all of them have entered the map update queue, which
may be in another order when a watchdog fails a stripe. When the sweep has no stripe undrained at
the write and starts none during the access, for example when it had not
started a stripe yet, ``SWEEP_BUSY`` falls within 4 ``clk`` cycles of the
write.

``STOP`` leaves ``SWEEP_FIRST``, ``SWEEP_LAST`` and the count of sweep
stripes since the last host stripe unchanged. Host requests are not
affected. The sweep competes for a stripe start only while it has a stripe
left to start, after a ``STOP`` as at a normal end, so host requests are
then taken as when no sweep runs. A ``START`` during the drain of a stopped
sweep is ignored, as during any busy sweep, and a second ``STOP`` changes
nothing. A ``START`` after the sweep has ended begins a new sweep at
``SWEEP_FIRST``. Firmware that resumes a stopped sweep later writes
``SWEEP_FIRST`` (section 7.2) and then ``START``. Only the records show
which stripes a stopped sweep rebuilt (the highest stripe with the host bit
at 0). A ``clk`` reset ends a stopped sweep as any busy sweep (section 3.3).

``STATUS.STOPPED`` is new in release 1.4. It tells firmware whether a
sweep ended early, because ``SWEEP_DONE`` is set at the end of a stopped
sweep as at a normal end. It is set by a ``STOP`` that leaves a sweep
stripe unstarted after the ``clk`` cycle in which the write is performed,
and cleared by the write that starts the next sweep (section 7.2). A
stripe that starts in the write's own cycle counts as started, so a
``STOP`` in the cycle in which ``SWEEP_LAST`` starts does not set
``STOPPED``, and the commands, chunk and record of ``SWEEP_LAST`` follow as
at a normal end. After a stopped sweep has drained, ``STOPPED`` is
therefore 1 exactly when the highest stripe of its records (host bit 0) is
below the sweep's ``SWEEP_LAST``, or when it gave no record. Which stripe
is last stays free during the access, but ``STOPPED`` always agrees with
the records. Once set, ``STOPPED`` stays 1 until the next sweep starts or
the ``clk`` domain is reset.

2.3 One stripe
--------------

Each stripe takes a slot, in rotation over the active slots. The slot's
generation advances by one (modulo 16) when it is allocated. The walker
sends one read command per surviving member on the command port. Each
command carries the tag {generation, slot}. The flash fabric returns each
member chunk on the ingress port of its die's channel group, tagged as
commanded. The engine XORs every 128-bit row of every member into the
slot. When all 31 members have ended and the last write is done, the slot
drains: its 256 rows leave on the egress port, the CRC-32C of the chunk is
checked, and a relocation record enters the map update queue. The slot is
free for its next stripe once its last row has been read, and starts that
stripe at once if one was already commanded; ``STATUS.IDLE`` waits for the
record (section 7.2).

3 Clocks, resets and modes
==========================

3.1 Clocks and modes
--------------------

The clocks are given in the following table. ``clk`` and ``pclk`` are
asynchronous to each other. Release 2.0 is a speed grade of the same
function with ``clk`` at 1.3 GHz in mode ``func``. Its figures are marked
"release 2.0, 1.3 GHz grade" where they differ.

====== ====== ============================ ================ ==========================
Clock  Port   Mode ``func``                Mode ``shift``   Uncertainty (setup/hold)
====== ====== ============================ ================ ==========================
clk    clk    909 ps (1.1 GHz)             10 ns            27 ps / 8 ps
clk    clk    769 ps (1.3 GHz), release    10 ns            27 ps / 8 ps
              2.0, 1.3 GHz grade
pclk   pclk   5 ns (200 MHz)               10 ns            3% of period / 8 ps
====== ====== ============================ ================ ==========================

Mode ``shift`` holds ``scan_en`` at 1 and shifts nine scan chains, eight
on ``clk`` and one on ``pclk``. Mode ``func`` holds ``scan_en`` at 0.

3.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low, assert asynchronously and are released through a
reset synchronizer of two flops in their own domain. Every other register
is reset synchronously from its domain's synchronized reset, except the
two flops of the ``pclk`` domain's view of initialization, which that
reset clears at once and releases on ``pclk`` (section 7.2). Every ready
and valid output is low from the assertion of its domain's reset until the
logic behind it can take or give a transfer.

The minimum length of each reset is given in the following table, as the
rising clock edges at which it must be low, with both clocks running. The
rule is the same in both speed grades. The last two columns are derived
from it. They give the low time that meets the rule at any phase of the
clocks, and in parentheses the whole cycles that a reset generator timed
by one clock alone must count.

========= ========================== ================= =================
Reset     Low over at least          clk at 1.1 GHz    clk at 1.3 GHz
                                                       (release 2.0)
========= ========================== ================= =================
rst_n     25 rising edges of clk     22.73 ns          20.0 ns
          and 4 rising edges of pclk (25 clk cycles)   (27 clk cycles)
presetn   4 rising edges of pclk     20.0 ns           20.0 ns
                                     (4 pclk cycles)   (4 pclk cycles)
========= ========================== ================= =================

The ``clk`` domain needs one ``clk`` edge with its synchronized reset low,
because every register is reset synchronously, and the synchronizer holds
that reset for two more edges after ``rst_n`` rises. The ``pclk`` domain
must see the ``clk`` reset through its two-flop synchronizer, so that
``IRQ_STATUS.CLK_RESET`` is set and an event toggle that the reset clears
is masked. That takes one ``pclk`` period for the level to be sampled and
two edges to pass it, 3 ``pclk`` periods (15 ns). A reset that is low over
4 rising edges of ``pclk`` lasts more than 3 periods, so the ``pclk``
count covers it. The ``clk`` count exceeds what the ``clk`` domain needs,
and lets a generator timed by ``clk`` at 1.1 GHz meet the rule alone,
because 25 edges take more than 24 periods (21.8 ns), which always contain
4 rising edges of ``pclk``. At 1.3 GHz they take only 19.2 ns, so the
``pclk`` count can set the length.

The ``pclk`` domain needs one ``pclk`` edge for its synchronizer, APB and
interrupt registers. The ``clk`` domain sees the ``pclk`` reset through a
two-flop synchronizer, which takes 3 ``clk`` periods (2.7 ns at 1.1 GHz,
2.3 ns at 1.3 GHz), well inside the 4 ``pclk`` edges.

A low time of 22.73 ns or more meets both rules in both grades. Both resets
may be asserted and released in any order and at any time relative to
each other.

The testbench holds each reset at exactly this minimum. It asserts
``rst_n`` just after a ``clk`` edge and releases it just after the first
``clk`` edge at which both counts are reached. ``rst_n`` is then low over
25 ``clk`` edges (22.73 ns) at 1.1 GHz, and over 25 to 27 ``clk`` edges
(19.2 to 20.8 ns) at 1.3 GHz, depending on the phase of ``pclk``.
``presetn`` is low over 4 ``pclk`` edges. At power-up, and where the run
that resets both domains holds one reset across the other, a reset can be
longer.

3.3 Reset of the clk domain alone
---------------------------------

When ``rst_n`` asserts, ``ing*_ready``, ``hrq_ready``, ``cmd_valid``,
``eg_valid`` and ``map_valid`` fall at once. Every slot, queue and counter
of the ``clk`` domain is cleared, every configuration register returns to
its reset value and ``CTRL.ENABLE`` is cleared. After release the zero
fill runs again (256 cycles), which clears the accumulators and the remap
table. ``ing*_ready`` and ``hrq_ready`` rise only after it ends.

A busy sweep ends with the reset, whether it was stopped by ``CTRL.STOP``
or not and whether or not its stripes still drain. In release 1.2 such a
sweep never sets ``IRQ_STATUS.SWEEP_DONE``, and its stripes not yet
drained give no record. In release 1.4 the reset also clears
``STATUS.STOPPED``, which then reads 0 once the ``clk`` domain is
initialized again, even after a stopped sweep that still drained at the
reset. When a sweep has ended (``SWEEP_BUSY`` fell) less than 16 ``clk``
cycles and 3 ``pclk`` periods before ``rst_n`` asserts, its
``SWEEP_DONE`` may or may not be set.

The ``pclk`` domain sees the reset through a synchronizer. It sets
``IRQ_STATUS.CLK_RESET``. Every APB access to a ``clk``-domain register or
to the remap table completes with ``apb_pslverr`` from the moment the
``pclk`` domain sees the reset until it sees the ``clk`` domain
initialized. An access in progress when the reset is seen completes with
``apb_pslverr``, and a write in it may or may not have taken effect before
the reset, and none takes effect after it.

3.4 Reset of the pclk domain alone
----------------------------------

When ``presetn`` asserts, ``apb_pready``, ``apb_pslverr`` and ``irq`` fall
at once and the interrupt registers are cleared. The ``clk`` domain runs
on, keeps its configuration and finishes any register access that was
already passed to it. ``STATUS.STOPPED`` (release 1.4) keeps its value.
A write in progress may or may not take effect. The interrupt events of
the ``clk`` domain that occur while ``presetn`` is low are lost. The
counters in the ``clk`` domain keep them. After the release, the ``pclk``
domain sees the ``clk`` domain initialized again through its synchronizer,
so ``IRQ_STATUS.CLK_RESET`` and ``INIT_DONE`` are set (section 7.2), and an
access to a ``clk``-domain register or to the remap table whose setup cycle
ends at or before the fourth rising ``pclk`` edge after ``presetn`` rises
completes with ``apb_pslverr``.

3.5 Outstanding flash commands after a clk reset
------------------------------------------------

A ``clk``-domain reset does not cancel the member reads already issued to
the flash fabric. After it, no slot is in FILL, so their beats are
accepted and discarded. Because generations restart from their reset value,
firmware must not set ``CTRL.ENABLE`` again until the flash fabric has
returned or cancelled every command issued before the reset, and until the
remap table has been reloaded. Only ``ENABLE`` starts stripes, so neither
a sweep nor a host request can reuse a tag that an old read carries.

4 Ports
=======

The ports are given in the following table. Directions are those of the
block. Every port except the clocks and resets is synchronous to the clock
named.

================ ==================================================================== ===== ======
Interface        Ports                                                                Side  Clock
================ ==================================================================== ===== ======
Ingress n (0..3) ingN_valid (in), ingN_ready (out), ingN_data[63:0], ingN_tag[7:0],   south clk
                 ingN_last (in)
Command          cmd_valid (out), cmd_ready (in), cmd_data[63:0] (out)                south clk
Host request     hrq_valid (in), hrq_ready (out), hrq_data[63:0] (in)                  west  clk
Egress           eg_valid (out), eg_ready (in), eg_data[127:0], eg_last, eg_crc_ok    north clk
                 (out)
Map update       map_valid (out), map_ready (in), map_data[63:0] (out)                north clk
APB3             apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0] west  pclk
                 (in), apb_prdata[31:0], apb_pready, apb_pslverr (out)
Interrupt        irq (out)                                                            west  pclk
Clock and reset  clk, rst_n                                                           south
Clock and reset  pclk, presetn                                                        west
Scan             scan_en, scan_in[8:0] (in), scan_out[8:0] (out)                      east  clk, pclk
================ ==================================================================== ===== ======

Every port is a plain valid/ready handshake: a transfer happens at the
rising edge of ``clk`` at which valid and ready are both high. A sender
holds valid and its data until the transfer. A receiver may wait for valid
before it raises ready, and the block's own sending ports never wait for
ready before they raise valid.

Ingress port n carries the dies of flash channels 4n to 4n+3, which are
dies 8n to 8n+7. Scan chain i (0 to 7) is clocked by ``clk`` and chain 8
by ``pclk``.

5 Formats
=========

5.1 Chunk and ingress beats
---------------------------

A chunk is 4,096 bytes. Its last four bytes hold the CRC-32C (Castagnoli,
reflected, initial and final value 0xFFFFFFFF) of its first 4,092 bytes,
least significant byte first. A member chunk crosses an ingress port as
512 beats in order, with the tag constant and ``ingN_last`` high on beat
511. Byte i of beat b is chunk byte 8b + i and lies on ``ingN_data[8i+7:8i]``.
Beats 2r and 2r+1 form row r of the accumulator (beat 2r in bits 63:0).

5.2 Tag
-------

The tag is ``{generation[3:0], slot[3:0]}``. It is set by the command and
returned unchanged by the flash fabric with every beat of the member.

5.3 Command
-----------

The command word is given in the following table.

=========== ============ ===============================================
Bits        Field        Value
=========== ============ ===============================================
7:0         tag          {generation, slot}
12:8        die          die to read (0 to 31)
15:13       (zero)
39:16       address      member chunk address after remap
40          host         1 for a host rebuild stripe
63:41       (zero)
=========== ============ ===============================================

A stripe number s addresses chunk s on every die, with block s[23:8] and
chunk s[7:0] within the block. The command address is s unless the remap
table holds an entry for the member (section 7.3), in which case it is
{new block, s[7:0]}.

5.4 Stripe schedule and throughput
----------------------------------

Each ingress port serves 8 dies, so the port of the dead die (port
D = dead die / 8) carries 7 members of a stripe and the other ports 8.
Time at the ports is planned in turns of 512 cycles, one member per port
per turn, and in epochs of 8 turns. A new stripe can start at every epoch.
Positions 0 to 3 are the ports (D+1), (D+2), (D+3) and D, modulo 4. A
stripe started in epoch e takes its members from position j in epoch
e + j, in die order, so position 0 carries turns 0 to 7 of the stripe and
the dead die's port carries its 7 live dies in the last epoch and is idle
in its eighth turn. The slot drains in that idle turn. In every turn the
four ports therefore name four different stripes and four different
slots, and the next stripe of a slot can be commanded at the epoch after
its last member, while the slot drains.

The walker issues the commands of a turn at its start, at most one per
cycle and in position order. It holds the schedule, and so all ports, when
a stripe's slot cannot be reserved (section 6.1) or the command port is
not ready. Four stripes are in progress at once, one at each position, so four
active slots keep every port busy. More active slots leave more room for
late data but do not raise the rate.

The sustained rate is measured by the testbench's workload run, with the
flash model returning each port's chunks in command order at a fixed
latency and without gaps. It prints ``FIGURE chunk_cycles N``, the mean
number of cycles between finished chunks after the first eight.

5.5 Host request
----------------

``hrq_data[23:0]`` is the stripe number to rebuild. Bits 63:24 are
ignored. The request is queued and rebuilt like a sweep stripe, with the
host bit set in its commands and its record.

5.6 Egress
----------

A rebuilt chunk leaves as 256 beats, row 0 first. ``eg_data[63:0]`` holds
beat 2r and ``eg_data[127:64]`` beat 2r+1 of the chunk. ``eg_last`` is high
on row 255. ``eg_crc_ok`` is meaningful on that beat and is 0 on the
others. It is 1 when the CRC-32C register over all 4,096 bytes ends at the
polynomial's residue (0xB798B438 before the final inversion) and the slot
was not failed. Chunks leave in the order in which their slots finish, and
two slots that finish in one cycle leave lower slot first.

5.7 Relocation record
---------------------

After the last beat of a chunk its record enters the map update queue.
The record is given in the following table.

=========== ============ ===============================================
Bits        Field        Value
=========== ============ ===============================================
23:0        stripe       stripe number
28:24       die          dead die, so {die, stripe} is the lost member
29          host         1 for a host rebuild
30          failed       watchdog, short or long member
31          crc_ok       as ``eg_crc_ok`` of the chunk
63:32       location     relocation pointer
=========== ============ ===============================================

The relocation pointer is loaded by a write of ``RELOC_BASE`` and advances
by one after every record, failed ones included.

6 Slots
=======

6.1 States
----------

A slot is FREE, FILL or DRAIN. A FREE slot that takes a stripe enters FILL
with its new generation at once. A slot in FILL or DRAIN can hold one
reservation for its next stripe, whose commands may already have been
issued. It enters FILL with the reserved generation when its drain ends.
A slot with a reservation cannot be reserved again, which holds the
schedule.

6.2 Beats
---------

The ingress checks the tag of every beat at the head of its queue, against
the slot's state as it is in that cycle:

- A beat for a slot in FILL with the slot's generation is accepted and
  XORed into row r of the slot.
- A beat that carries the generation reserved for the slot waits at the
  head of the queue until the slot enters FILL with it. Beats behind it
  wait too, and ``ingN_ready`` falls once the queue is full.
- Every other beat is accepted and discarded: a slot number of ``SLOTS``
  or more, a FREE slot, an older generation, or a slot in DRAIN. Each
  discarded beat is counted in ``DISCARD_COUNT`` and sets
  ``IRQ_STATUS.DISCARD``.

A member ends at its beat with ``ingN_last``. A member whose last beat is
not beat 511, or whose beat 511 does not carry ``ingN_last``, marks its
slot failed. Beats after beat 511 of a long member still count to the
same rows modulo 256. An unpaired last beat is XORed into the low half of
its row. A slot leaves FILL when 31 members have ended and
their last write is done.

6.3 Watchdog
------------

Each slot in FILL counts the cycles since its last accepted beat, or since
it entered FILL. The count runs only while fewer than 31 members have
ended. The flash fabric returns the members of each port in command order,
and every port serves the stripes in the order of their allocation, so the
members of a stripe can wait behind those of an older stripe that is still
in FILL, however far a port runs behind the schedule. The count of the
slot that holds the oldest stripe in FILL runs as just said. The count of
every other slot in FILL also restarts at every beat that passes the tag
check of any ingress port, accepted or discarded, so it runs only while
the flash fabric returns nothing. Stripes are allocated to the active slots in rotation, so
the oldest stripe in FILL is that of the first slot in FILL after the
newest allocation in the rotation, a slot with a reservation before any
slot without one.

Every count is frozen while a drain is held by egress or map update
backpressure before its last row has been read, in the cycle after a
command is held at the command port,
and while any ingress port holds a beat that waits for the reservation of
another slot. The count of the slot that a port waits for keeps running,
because a lost member of that slot would otherwise hold the port for ever.
When the count reaches ``WATCHDOG`` the slot is failed and drains at once.
Its chunk leaves with ``eg_crc_ok`` at 0 and its record has ``failed``
set. Later beats of its members are discarded as older generations. The
remaining commands of a failed stripe are still issued, and their beats
are discarded. A ``WATCHDOG`` of 0 turns the watchdog off. A slot is thus
failed when one of its own members is lost, short, long or late, and never
because the engine held a port (egress or map update backpressure, a held
command, a wait for a reservation, another stripe's lost member) or
because the fabric pauses within the latency below, however far such
holds put a port behind the schedule. A member that the fabric returns
later than the latency allows holds its port: its stripe is failed, and
the stripes whose members wait behind it on that port can be failed too,
the more the longer the delay, because the engine does not see which
stripe a silent port owes.

``WATCHDOG`` must exceed the flash read latency plus ``SLOTS`` drains of
512 cycles each, because the freeze does not cover the time in which
finished slots wait for their turn to drain. The flash read latency is the
longest time for which the flash fabric leaves a member that it owes
without a beat: from the member's command, or from the last beat of the
member before it on the same port that the fabric returns if that is
later, to its first beat, and between two of its beats. A lost member
does not count as the member before. A fabric that pauses between beats,
and so runs behind the schedule, falls under this bound as long as each
pause is within that latency. The bound does not depend on how long the
engine holds any port.

6.4 Drain
---------

One slot drains at a time, and a drain starts only while the map update
queue has room for its record. The drain reads one row every two cycles,
writes zero to it in the other cycle and passes it to egress. It is held
while egress has no room, so a slow ``eg_ready`` or a full map queue delays
chunks and loses none.

6.5 Slot count
--------------

The same RTL is built as two products. The block ``xre`` is the product
of releases 1.0 to 2.0, 1.3, 1.4 and 1.5; its current release, 1.5, is the
release 1.4 function with the watchdog, ``STATUS.IDLE``, initialization
view and ``CTRL`` write of sections 6.3 and 7.2. The derivative
``xre_slots10`` is the release 1.2 function, ``CTRL.STOP`` included, at
the clocks of release 1.2 and with more slots; its current release, 3.1,
has the same four behaviours. What the slot count changes at the ports
and registers is given in the following table.

=================================== ============= ===========================
Item                                Block ``xre`` Derivative ``xre_slots10``
=================================== ============= ===========================
``SLOTS``                           8             10
``ACTIVE_SLOTS`` at reset           8             10
Values stored in ``ACTIVE_SLOTS``   4 to 8        4 to 10
Slot numbers of a tag discarded     8 to 15       10 to 15
256 x 128 accumulator SRAMs         8             10
SRAMs in all                        11            13
``STATUS.STOPPED``                  bit 3         reads 0
=================================== ============= ===========================

All else that the ports and registers show is the same in both products:
the port list, the four-bit slot field of the tag, the register map with
its field widths, ``ID`` and the other reset values, the counters, the zero
fill and the drain. No register or field is indexed by slot. The rate is also the same, because
four stripes are in progress at once, one at each ingress port, however
many slots are active (section 5.4). Every rule that names ``SLOTS`` takes
the product's value, so the lower bound on ``WATCHDOG`` in section 6.3 is
two drains longer in the derivative. Firmware and the testbench tell the
products apart by the reset value of ``ACTIVE_SLOTS``, because ``ID`` does
not differ.

7 Registers
===========

7.1 Map
-------

The APB3 register map is given in the following table. Addresses are byte
addresses of 32-bit registers. Registers marked ``pclk`` are always
accessible. Every access to a ``clk`` register or to the remap table
completes with ``apb_pslverr`` while the ``pclk`` domain does not see the
``clk`` domain initialized (``CLK_STATE.INIT`` is 0). Such an access
crosses to the ``clk`` domain and back, and takes five to seven ``pclk``
cycles with ``clk`` at 1.1 GHz, and five to six in the release 2.0,
1.3 GHz grade. An access to an unmapped or unaligned address completes
with ``apb_pslverr`` and changes nothing. Bits not listed read 0 and
ignore writes.

============= ================ ====== ====== =================================================
Address       Name             Domain Access Contents
============= ================ ====== ====== =================================================
0x000         ID               pclk   RO     0x58524531
0x004         IRQ_STATUS       pclk   W1C    [0] CLK_RESET, [1] INIT_DONE, [2] DISCARD,
                                             [3] CHUNK_FAILED, [4] SWEEP_DONE
0x008         IRQ_ENABLE       pclk   RW     [4:0] one enable per IRQ_STATUS bit
0x00C         CLK_STATE        pclk   RO     [0] INIT, [1] IN_RESET
0x100         CTRL             clk    RW     [0] ENABLE, [1] START (write 1; reads 0),
                                             [2] STOP (write 1; reads 0; release 1.2)
0x104         STATUS           clk    RO     [0] SWEEP_BUSY, [1] IDLE, [2] ENABLE,
                                             [3] STOPPED (release 1.4)
0x108         DEAD_DIE         clk    RW     [4:0] dead die
0x10C         SWEEP_FIRST      clk    RW     [23:0] first stripe of the sweep
0x110         SWEEP_LAST       clk    RW     [23:0] last stripe of the sweep
0x114         ACTIVE_SLOTS     clk    RW     [3:0] slots in rotation, 4 to SLOTS
0x118         HOST_RATIO       clk    RW     [3:0] sweep stripes between host stripes
0x11C         WATCHDOG         clk    RW     [19:0] watchdog limit in clk cycles, 0 off
0x120         RELOC_BASE       clk    RW     [31:0] write loads the pointer; read gives it
0x124         DISCARD_COUNT    clk    RO     [31:0] discarded beats
0x128         CHUNK_COUNT      clk    RO     [31:0] records sent to the map queue
0x12C         FAIL_COUNT       clk    RO     [31:0] records with crc_ok at 0
0x400..0x7FC  REMAP[0..255]    clk    RW     remap entry (section 7.3)
============= ================ ====== ====== =================================================

``irq`` is high while any bit of ``IRQ_STATUS`` and its enable are both
set.

7.2 Reset values and rules
--------------------------

The reset values are 0, except ``ACTIVE_SLOTS`` (``SLOTS``, section 6.5) and
``WATCHDOG`` (65,536). A write of ``ACTIVE_SLOTS`` outside 4 to ``SLOTS``
stores the nearer bound. ``DEAD_DIE``, ``ACTIVE_SLOTS``, ``HOST_RATIO`` and ``WATCHDOG`` must be
written only while ``STATUS.IDLE`` is 1. ``SWEEP_FIRST`` and ``SWEEP_LAST``
must be written only while ``SWEEP_BUSY`` is 0. ``START`` while ``SWEEP_BUSY`` is 1, or while
``ENABLE`` is 0, is ignored. A write of ``CTRL`` with both ``ENABLE`` and
``START`` set starts a sweep. A write of ``CTRL`` with ``STOP`` set while
``SWEEP_BUSY`` is 1 stops the sweep (section 2.2). Every ``CTRL`` write sets
``ENABLE``, so 0x5 stops the sweep and keeps host rebuilds going, and 0x4
stops both. A ``CTRL`` write is performed in one ``clk`` cycle, and the
walker chooses each stripe in the cycle before the epoch end at which it
starts. A choice made in the cycle of a ``CTRL`` write sees every field of
the write: after a write with ``ENABLE`` 0 no stripe starts until
``ENABLE`` is set again, and a write that starts a sweep lets no stripe
start in either of the two cycles after it, so that a host request does
not pass the sweep. A write with both ``START`` and ``STOP`` set starts no sweep,
stops a busy one and never sets ``SWEEP_DONE`` by itself, whatever the
sweep range. Firmware written for release 1.1 must therefore write 0 to
bit 2 with ``START``. ``STOP`` while no sweep is busy, or after the sweep's
last stripe has started, changes nothing but ``ENABLE``. ``STATUS.IDLE`` is 1 when no sweep is busy,
every slot is FREE with no reservation, the record of every drained chunk
has entered the map update queue, no command is waiting and the host
queue is empty. A record therefore carries the ``DEAD_DIE`` in effect when
its chunk was rebuilt. ``HOST_RATIO`` counts the sweep stripes started since the
last host stripe, across sweeps, so a host request queued at the end of a
sweep goes first in the next.

``STATUS.STOPPED`` (release 1.4) is set by a ``CTRL`` write with ``STOP``
set that leaves a sweep stripe unstarted after the ``clk`` cycle in which
the write is performed. This is the case whenever the busy sweep has a
stripe left to start, except in the cycle in which ``SWEEP_LAST`` starts,
and whatever ``START`` and ``ENABLE`` are in the write. ``STOPPED`` is cleared
by a ``CTRL`` write that starts a sweep, one without stripes included, and
by the ``clk`` reset. It keeps its value through a ``STOP`` that finds no
stripe left to start, a ``START`` that is ignored, writes of other
registers and the ``pclk`` reset. A new value is seen by every ``STATUS``
read in a later access. ``STATUS`` is read through the same crossing as
every other ``clk`` register, and a remap entry reads exactly as stored
whatever ``STOPPED`` is. This includes REMAP[16n+1] (0x404 + 64n), whose
address bits [5:2] equal those of ``STATUS``. Products without the release
1.4 change read bit 3 as 0.

``IRQ_STATUS`` bits are set by events and cleared by writing 1.
``CLK_RESET`` is set in every ``pclk`` cycle in which the ``pclk`` domain
sees the ``clk`` domain in reset or not initialized. ``INIT_DONE`` is set
when the ``pclk`` domain, out of its own reset, sees initialization end.
The ``pclk`` domain's view of initialization starts from 0 at every release
of ``presetn`` and passes its two-flop synchronizer again. Both bits are
therefore set after every power-up, whatever the order in which the resets
are released, and after every reset of the ``pclk`` domain alone:
``CLK_RESET`` at the first ``pclk`` edge out of reset, and ``INIT_DONE``
two edges later when the ``clk`` domain is initialized. ``CLK_RESET``
therefore does not tell a ``clk`` reset from a ``pclk`` reset; a ``clk``
reset also returns the configuration registers to their reset values and
clears ``CTRL.ENABLE``, which firmware can read. ``DISCARD``, ``CHUNK_FAILED`` and
``SWEEP_DONE`` events cross from ``clk`` at most once every 16 ``clk``
cycles, so events closer together set the bit once. ``irq`` follows
``IRQ_STATUS`` one ``pclk`` cycle later. ``CHUNK_FAILED`` is set for every
record with ``crc_ok`` at 0. ``SWEEP_DONE`` is set when every stripe of
a sweep has been drained.

7.3 Remap table
---------------

The remap table holds 256 entries of 32 bits, indexed by the member's die
and the three low bits of its block, index = {die[4:0], block[2:0]}. An
entry is given in the following table.

=========== ============ ===============================================
Bits        Field        Value
=========== ============ ===============================================
15:0        new block    block to read in place of the member's block
28:16       block tag    block[15:3] of the member's block
30:29       (stored)     read back as written
31          valid        the entry applies
=========== ============ ===============================================

A member of die d in stripe s, with block b = s[23:8], is read from
{new block, s[7:0]} when entry {d, b[2:0]} is valid and its block tag
equals b[15:3]. A remap write takes effect for commands issued after the
access completes.

8 Floorplan and clocking
========================

8.1 Outline and macro row
-------------------------

The block's macros take 12,650 um2: eight 16.72 x 84.0 um accumulators
(11,236 um2), the 16.72 x 21.6 um host queue (361 um2), the 8.36 x 42.0 um
remap table (351 um2) and the 16.72 x 42.0 um map queue (702 um2). With
about 5,500 um2 of standard cells at a starting utilization of 50%, the
core is about 36,300 um2, which is 233 x 156 um as a 3:2 rectangle. The
floorplan document gives the final outline from the synthesized area.

The accumulators stand in one row across the middle in four pairs. In each
pair the left macro is mirrored, so both pin edges face a shared channel
of about 12 um. Between pairs the macro backs face each other with a 2 um
halo. The remap table closes the row at the west end and the map queue at
the east end, each behind a pin channel of about 6 um. Ingress, crossbar
and bank input registers lie south of the row, and gather, CRC, egress and
map update logic north of it.

8.2 Channel density
-------------------

Each channel holds, for its two banks, the read-data register, forwarding
mux, XOR, result register, clock gate and the hold buffers on the SRAM
inputs, about 360 um2 in a 12 x 84 um channel (36%). The bank input and
word registers sit in the south band at the channel's mouth.

8.3 Clocking
------------

``clk`` enters at the middle of the south edge and rises to M6 and M7 at
once. Above the leaf buffers it stays on M6 and M7 and off the reserved
M7 tracks. Insertion delay at every flop and at every macro clock
pin is at most 350 ps at every corner, and skew at most 80 ps. The
macros' clock pins hang on the register tree.

8.4 Stage budgets
-----------------

At the SS corner the clock period is 909 ps less 27 ps of uncertainty.
SRAM clock-to-output is 218 ps, 240 ps with the 10% derate on the typical
view, and SRAM setup 55 ps. The read stage from SRAM output to the read
register therefore has about 600 ps for wire and flop setup. The XOR stage
is a 2:1 mux and one XOR2 level. The CRC update is a 128-bit XOR tree of at
most 7 XOR2 levels. The crossbar and gather spans of about 200 um are registered at both ends.

In the release 2.0, 1.3 GHz grade the period is 769 ps, so every stage has
140 ps less and the read stage about 460 ps. The floorplan document,
section 14.3, gives the CRC and crossbar budgets at that period.

A paired 128-bit word reaches its accumulator write 6 cycles after it is
formed, which is the limit of the requirements. The crossbar's grant is
registered one cycle ahead of its output register, so the tag check and
the arbitration stay off the queue's pop path, and the read, XOR and write
then follow on edges 1 to 5 after the output register. When a word has the row of the word ahead of it, whose write comes one
edge after this word's read, the XOR takes that word's result register in
place of the read data, in the same cycle.

8.5 Port budgets
----------------

Port delays are given in the following table, for inputs and for outputs
of each interface, counted from the mean clock arrival at the registers.
They are the same in ps in the release 2.0, 1.3 GHz grade.

============== ============= ==============
Interface      Input delay   Output delay
============== ============= ==============
Ingress        365 ps        365 ps
Host request   455 ps        455 ps
Command        410 ps        410 ps
Egress         410 ps        410 ps
Map update     500 ps        500 ps
APB3 and irq   2.5 ns        2.5 ns
============== ============= ==============

Every input is registered in the first flop behind its pin and every
output comes from a flop, except the ready inputs of the sending ports.
``eg_ready`` drives the load enables of the 131 egress output flops
through a buffer tree in 909 - 410 - 27 = 472 ps, and in 769 - 410 - 27 =
332 ps in the release 2.0, 1.3 GHz grade. ``cmd_ready`` drives
about 42 flops, because the command register loads its data only when a
new command arrives, and ``map_ready`` drives the valid flop alone, because
the map queue reads a record only into an empty output register.

9 Manufacturability rules
=========================

The following rules tighten the kit for this block and are applied by the
flow. Clock nets above the leaf buffers route on M6 and M7 only. Every
clock gate and every cell with six or more signal pins has one site of
placement padding on each side. Every fourth M7 track across the block is
reserved for top-level routing, and no block wire, clock or power, uses
it. Signals route on M1 to M7, and M8 and M9 carry power. Static IR drop is
within 2% per rail, with 2.0 mW on each 256 x 128 SRAM and 1.0 mW on each
other SRAM. In the release 2.0, 1.3 GHz grade the SRAM figures are scaled
with the clock and rounded up, to 2.4 mW and 1.2 mW. SLVT cells are at
most 35% of all cells.
