..
   ==========================================================================
   17_derivative_sram_hold.rst    The derivative's hold buffers on SRAM
                                  inputs
   ==========================================================================

17 The Derivative's Hold Buffers on SRAM Inputs
===============================================

The derivative of release 3.1 (``xre_slots10_rel31``), as commit
``13428f3`` builds it, takes 1,188 hold buffers on SRAM inputs against
the project's limit of 708, so ``make rel31-checks`` fails that item and
``make signoff`` ends with status 2 (run 82). The aim is at most 708 with
the derivative's other goals and own checks held (setup +50 ps at SS,
hold +20 ps at FF, 9,200 um2 of cells, 80 mW, derated clock skew 80 ps),
the function unchanged and the pins and abstract of release 3.0 kept.

1 Cause (run 83)
----------------

Run 83 was a session of the tree stage on the derivative's placed layout
of ``13428f3`` that, after the tree and the scan restitch, gave every
SRAM clock pin a buffer of its own and read the pin's arrival (estimates
at SS) for each level of lift and each buffer cell, all SRAMs at once.

* One level up with a BUFx16f, as that build has it, the SRAMs arrive at
  240 to 253 ps and the registers at 240.8 to 264.9 ps: the SRAMs are
  clocked about as early as the earliest registers, not ahead of them.
* Two levels up with a BUFx16f, twelve SRAMs arrive at 203 to 217 ps and
  the latest register at 275.0 ps, because the lift buffers load the
  clock gates' nets. Bank 2's clock gate is two levels above its pin, so
  it stays one level up (253 ps).
* Two levels up, BUFx6f is about 7 ps later than BUFx16f, BUFx8 11 ps
  and BUFx4f 19 ps.

A lead of 58 to 72 ps is more than ``sram_clock_lead`` (58 ps), so the
stage moved every buffer down to one level, where it gains nothing.

2 Slower cells before a lower level (runs 84 and 85)
----------------------------------------------------

The tree stage takes a list of buffer cells, fastest first
(``sram_clock_cells``). While an SRAM leads the latest register by more
than the lead, a buffer above the first level takes the next cell, and
after the last it moves down a level. The block and the earlier releases
keep BUFx16f alone, which is the former rule.

Run 84 gave the derivative BUFx16f, BUFx6f, BUFx8 and BUFx4f with the
lead of 58 ps. The tree stage stopped on its own check: registers 242.4
to 272.7 ps, SRAMs from 215.1 ps, derated skew 82.0 ps against 80 ps. At
a latest arrival of 272 ps the skew limit allows a lead of 55.6 ps.

Run 85 took a lead of 54 ps. At the tree stage the registers arrived at
242.4 to 272.5 ps and the SRAMs from 219.6 ps, derated skew 77.5 ps.
Twelve SRAMs are clocked two levels up, banks 0, 1 and 3 to 8 with
BUFx6f, bank 9 and the host queue with BUFx8, and the map queue and the
remap table with BUFx4f, and bank 2 one level up with BUFx16f. The
SRAM-input hold buffers, counted by ``scripts/check_hold_buffers.tcl`` on
each stage's DEF, are given in the following table against a build of
the code of ``13428f3`` made in this session (its final count is that
of run 74).

======================  ==============  ==============
Stage                   ``13428f3``     Run 85
======================  ==============  ==============
Tree                    764             170
Global routing          945             332
Final layout            1,188           462
======================  ==============  ==============

Global routing read setup +109.2 ps at SS and hold +20.7 ps at FF, the
router left 0 violations, and the ECO stage read setup +110.1 ps and hold
+20.0 ps on its extraction. The final layout holds 1,383 hold buffers in
all, and its DEF hashed ``aa00c0e1...``; a second build in the project's
build folder gave the same hash.

Run 86 built the block (``xre_rel15``) through the tree stage with and
without the change: the two tree-stage DEFs are byte-equal
(``e9625705...``), so the block keeps its layout.

3 Own checks and sign-off (runs 87 and 88)
------------------------------------------

Run 87 ran the derivative's own checks on the layout of run 85 (``make
rel31-checks``): every item passed. The hold buffers are 1,383 with 462
on SRAM inputs; at SS the latest clock arrival is 253.9 ps and the
derated skew 61.0 ps, the SRAMs arriving at 193.7 ps early to 247.5 ps
late; 49,663 cells are placed; the abstract equals
``views/xre_slots10.lef``; the stop and mend runs pass 10 of 10 on the
RTL copy and 30 of 30 on the netlist from three random starts, and the
four-state run passes.

Run 88 signed off that layout with ``--record``: 29 checks passed, and the
rebuilt check failed, because the committed timing models were those of
the layout of ``13428f3``. Setup +110.5 ps, hold +20.1 ps (+20.078),
cell area 8,425.1 um2, power 70.72 mW, IR drop 1.02% on VDD and 1.42% on
VSS, 42,617 synthesized cells, 4,097, 4,099 and 4,099 cycles per chunk,
27 of 30 and 17 of 20 mutants caught (survivors 12, 23 and 25, and 91, 96
and 104 of the control set), and all eight planted faults caught. At FF
the port budgets count from ``g_bank[1].u_bank.xor_row[2]/CLK`` at 129.0
ps (the hold report's early arrival). With the models and the picture
copied (``make rel31-views-copy``), ``signoff run --only rebuilt``
passed 3 of 3. An earlier sign-off of the same layout was stopped after
four minutes, because a rebuild of the layout had started in the folder
that it read; it decided nothing.

The hold slack keeps 0.1 ps over the goal, against 0.6 ps on the layout
of ``13428f3``.

4 Release run and CI (runs 89 to 91)
------------------------------------

Run 89 was ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
``e3a0dfb`` with an empty build folder and empty ``signoff/pending``. It
built both layouts side by side, with final DEFs ``51d9c44a...`` (the
block's of run 79) and ``aa00c0e1...`` (run 85), and took 92 minutes. It
ended with these lines (``build/signoff_logs``)::

    SIGNOFF PASS xre_rel15: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS xre_slots10_rel31: 30 passed; not applicable: lock, frozen, antenna, levels
    own checks rel15: PASS
    own checks rel31: PASS

and make's status was 0. The record check compared the figures with
``runs/signoff.csv`` (18 of 18 items in each), all eleven and all eight
planted faults were caught, and the derivative's own checks read 462
hold buffers on SRAM inputs against 708. The clone lay where the sign-off
found no locked files to compare, so its lock check did not apply, where
run 82 had 31 checks with it. Run 90 ran the lock check alone
(``signoff run --only lock``) for both configurations on the same files
in the project's checkout: 2 of 2 items passed for each, and ``signoff
lock`` passed.

Run 91 was CI (``.ci/run``) on a fresh clone of ``e3a0dfb`` with an empty
HOME on cores 8 to 14, beside run 89: 15 of 15 steps passed in 1,262 s.
