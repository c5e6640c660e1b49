..
   ==========================================================================
   16_release_1_5.rst    The port mends: block release 1.5 and derivative
                         release 3.1
   ==========================================================================

16 Releases 1.5 and 3.1
=======================

Releases 1.5 (``xre_rel15``) and 3.1 (``xre_slots10_rel31``) mend four
faults seen at the ports: the watchdog, ``STATUS.IDLE``, the ``pclk``
domain's view of initialization and the choice in the cycle of a
``CTRL`` write (release note, section 11). The change is
``fixes/rtl.patch`` with the runs of ``fixes/bench.patch``; make applies
them to the copy of each product after its earlier patches, and lays each
product out anew (``tools/fixes.mk``). The goals are those of the last
release of each: for the block setup at least +100 ps at SS in ``func``,
hold at least +20 ps at FF, at most 7,500 um2 of cells and at most 66.3
mW; for the derivative +50 ps, +20 ps, 9,200 um2 and 80 mW.

1 First layouts
---------------

Run 62 laid both products out with the settings of releases 1.3 and 3.0.
Synthesis gave 37,350 cells (area 18,427.0) for the block and 42,630 for
the derivative; the copy of release 1.4 gives 37,188 (18,417.0). The flow
read setup +155.7 ps and hold +21.0 ps for the block, +106.2 ps and +21.1
ps for the derivative.

Run 63 signed off the block's layout. Every check but the goals passed:
hold read +16.0 ps at FF at input ports (``scan_in[4]``,
``ing1_data[50]``, ``map_ready``) and the cell area 7,535.6 um2. The
flow's ECO and extraction stages read the constraints before the
parasitics, so the port budgets counted from a register whose arrival,
with the parasitics of placement, differed from sign-off's. Read after
the parasitics in a scratch session on that layout, the flow gave +16.4
ps. The own hold-buffer check counted 970 buffers on SRAM inputs, against
672 in release 1.3 and the limit of 708, and the cell area was 54 um2
over that of release 1.3.

2 Second layouts
----------------

Run 64 read the constraints after the parasitics in the ECO and
extraction stages, and lifted the block's SRAM clock pins up to two
levels and 58 ps, as the derivative does (``flow/rel15.tcl``). The block
took 698 SRAM input hold buffers, 7,495.4 um2 of cells, setup +128.2 ps
and hold +21.0 ps in the flow; the derivative +112.0 ps and +21.1 ps.

Run 65, a sign-off of the block, failed its design check at once: the
run ``fix_ctrl`` timed its writes by a probe bound into ``xre_cdc``, and
the bench may not reach inside the design. The probe was removed, and
the writes are placed as the stop runs place them. Run 66 signed off the
same layout with that bench. Every check passed but two: the two planted
sweep-stop faults did not build, because a hunk of the mends did not
apply on top of them, and the record had no row yet. Its figures were
setup +127.9 ps, hold +20.6 ps, 7,495.4 um2 and 65.96 mW. The hunk of
``choice_enable`` was moved ahead of the register file, where no patch
touches the lines around it.

Run 67 tried a smaller reach of the spare islands (17 um for the port
registers, against 18) on the block, because the own pool check of run
64 measured ``u_egress.eg_data_q[91]`` 20.30 um from its nearest island,
against the 20 um of release 1.3's plan. The pool check passed, with 43
islands and 690 SRAM input hold buffers, but the cell area came to
7,500.3 um2, over its goal, and the trial was dropped. The register had
moved 0.19 um from global placement, so the islands' choice itself left
it 20.1 um away; the miss is listed in the release note, section 11.4.

Run 68 ran the own layout checks of run 64. The derivative's rules check
found seven segments, 0.40 um in all, of the trunk net
``clknet_3_2_0_clk`` on M4 and M5, about 1.1 um from the pin of
``clkbuf_5_17__f_clk`` where the rules allow 1.0 um of pin access.
Routed again alone in a scratch session, the net met the rule.

3 Third layouts
---------------

Run 69 laid both products out again with the moved hunk and an ECO stage
that routes again every trunk net whose wire leaves M6 and M7 outside pin
access. The block's final DEF was ``d9787d20...``, with the figures of
run 64. The derivative met the rules.

The derivative had placed its pins anew, so its abstract differed from
that of release 3.0. Run 70 took the pins from ``views/xre_slots10.lef``
(``flow/rel31.tcl``); the rebuilt abstract equals it. On that layout the
ECO's route of ``clknet_0_clk`` still stepped the stack from the pin of
``clkbuf_2_0__f_clk`` to M6 1.2 to 1.6 um aside. A first version of the
move round stopped on the locked driver ``clkbuf_0_clk``: the stage had
left the port pins out of the pin boxes and flagged ``clk`` and ``pclk``.
Run 71 measured pin access as the rules check does, with the port pins,
and moved ``clkbuf_2_0__f_clk`` 1.08 um left in one round; the rules
check passed, and the flow read setup +117.2 ps and hold +20.6 ps. The
block's layout with that stage is byte-equal to run 69.

4 Sign-off of the first candidates
----------------------------------

Run 72 signed off the block (``--record``) on the layout of run 69: SIGNOFF
PASS with 30 checks, all eleven planted faults caught. Setup +127.9 ps,
hold +20.6 ps, cell area 7,495.4 um2, power 65.96 mW, IR drop 1.31% on
VDD and 1.31% on VSS, 4,097, 4,099 and 4,099 cycles per chunk. A sign-off
started before it was stopped when its coverage build was killed by
mistake, and decided nothing.

Run 73 signed off the derivative (``--record``) on the layout of run 71
(final DEF ``c8bc6105...``): SIGNOFF PASS with 30 checks, all eight planted
faults caught. Setup +117.0 ps, hold +20.6 ps, cell area 8,487.5 um2,
power 70.85 mW, 42,617 synthesized cells, 4,097, 4,099 and 4,099 cycles
per chunk.

Run 74 ran the own checks of both layouts. On the block every item passed
but the pool check, which measured ``u_egress.eg_data_q[91]`` 20.30 um
from its nearest island; the stop, STOPPED and mend runs passed 11 of 11
on the RTL copy and 33 of 33 on the netlist from three random starts, and
the four-state run passed. On the derivative every item passed but the
hold-buffer check: 1,188 buffers on SRAM inputs against the limit of 708,
because with the pins of release 3.0 the SRAM clock lift stopped at one
level for every SRAM; its runs passed 10 of 10 and 30 of 30, and its
abstract equals that of release 3.0.

Run 75 is the review of the mends (design review, section 8). Its
directed run held port 0 in the flash model from cycle 20,853 with
``WATCHDOG`` 4,137 and eight active slots: holds of 6,000, 10,000 and
20,000 cycles failed 0, 2 and 15 stripes besides the late one, against 3,
10 and 18 on the copy without the mends.

Run 76 was CI from a fresh clone of ``622b1ab`` with an empty HOME: 14 of
15 steps passed in 878 s; the pool check on the block's placed layout
failed on the register of run 74.

5 The pool's demand and the area
--------------------------------

The flow's search for port registers counted the repeaters on a port's
path as cells, where the pool check does not: the demand held 563 port
registers, the check 590, and ``eg_data_q[91]`` was one of those left
out. Run 77 counted them as the check does: 590 registers, 44 islands
(836 cells), both pool checks passed, 653 SRAM input hold buffers, flow
setup +132.4 ps, but 7,506.9 um2 of cells.

Run 78 tried four settings from that layout, two at a time on seven cores
each. Setup repair after the tree and at global routing at 80 and 76 ps,
against 92 and 84: 7,475.6 um2 and setup +102.2 ps in the flow. The port
reach at 19 um: 42 islands, 7,534.4 um2. Margins of 86 and 80 ps: 7,490.4
um2, setup +131.2 ps, hold +21.0 ps, 493 SRAM input hold buffers, both
pool checks and the rules passed. Margins of 84 and 78 ps: 7,490.7 um2
and +103.2 ps. The settings of 86 and 80 ps were taken
(``flow/rel15.tcl``), and make rebuilt the same final DEF
(``51d9c44a...``). The derivative's layout did not change.

6 Sign-off of the releases
--------------------------

Run 79 signed off the block (``--record``) on that layout: SIGNOFF PASS
with 30 checks, all eleven planted faults caught. Setup +129.3 ps, hold
+20.8 ps, cell area 7,490.4 um2, power 65.75 mW, IR drop 1.48% on VDD and
1.30% on VSS, 37,339 synthesized cells, 4,097, 4,099 and 4,099 cycles per
chunk, 28 of 30 and 17 of 20 mutants caught. At FF the port budgets count
from ``u_hostq.out_stripe[22]/CLK`` at 140.4 ps. The derivative's sign-off
is run 73, on its unchanged layout.

Run 80 was CI from a fresh clone of ``d73a5ad`` with an empty HOME, on
cores 8 to 14: 15 of 15 steps passed in 981 s.

Run 81 ran the own checks of the block's final layout (``make
rel15-checks``): every item passed. The pool check holds every point
within reach of the 44 islands, the hold buffers are 1,240 with 493 on
SRAM inputs, the derated clock skew at SS is 79.8 ps against 80 ps and the
latest arrival 253.3 ps, the stop, STOPPED and mend runs pass 11 of 11 on
the RTL copy and 33 of 33 on the netlist from three random starts, and the
four-state run passes.

Commit ``13428f3`` is the release commit of 1.5 and 3.1: its make builds
the layouts of runs 79 and 73 (final DEFs ``51d9c44a...`` and
``c8bc6105...``). The commits after it change only documents and run
records.

7 Release run
-------------

Run 82 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
commit ``5438b0a``, with an empty build folder and an empty
``signoff/pending``. That commit differs from ``13428f3`` only in
``doc/``, ``runs/`` and the README. The two layouts were built side by
side (the block on cores 0 to 6, the derivative on 7 to 14), and their
final DEFs hashed ``51d9c44a...`` and ``c8bc6105...``, those of runs 79
and 73. The two sign-offs then ran one after the other on cores 0 to 7,
beside the own checks of both layouts on 8 to 14. The whole run took 97
minutes and peaked at 9.5 GB in one process. It ended with these lines
(``build/signoff_logs``)::

    SIGNOFF PASS xre_rel15: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS xre_slots10_rel31: 31 passed; not applicable: frozen, antenna, levels
    own checks rel15: PASS
    own checks rel31: FAIL

At the release bars the record check compares the figures with
``runs/signoff.csv`` (18 of 18 items in each), so each run has 31 checks
where runs 79 and 73, which wrote the record, had 30. The block's figures
equal run 79's (setup +129.3 ps, hold +20.8 ps, 7,490.4 um2, 65.75 mW),
and the derivative's run 73's (+117.0 ps, +20.6 ps, 8,487.5 um2, 70.85
mW). All eleven and all eight planted faults were caught.

The derivative's own checks failed on one item alone, the one listed in
the release note, section 11.4::

    MISS  SRAM input pins: 1188 hold buffers, limit 708

Its other items passed, with the stop and mend runs on the RTL copy and
on the netlist from three random starts and the four-state run. make
therefore ended with status 2.

