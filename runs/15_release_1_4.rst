..
   ==========================================================================
   15_release_1_4.rst    The STOPPED status ECO xre_stop_status, release 1.4
   ==========================================================================

15 Release 1.4
==============

Release 1.4 adds ``STATUS`` bit 3, STOPPED (Specification, sections 2.2,
3.3, 3.4, 7.1 and 7.2, and section 2 of the interface document), as a
metal-only functional ECO on the routed release 1.3 layout
(``build/spares/final``, DEF ``d515c3cb...66f8f``). The RTL change is
``eco/stop_status/rtl.patch``, which make applies to a copy after
``eco/sweep_stop/rtl.patch``, and the bench change is
``eco/stop_status/bench.patch``. The ECO is signed off by
``signoff/xre_stop_status.toml`` under its locked limits. Its
``[frozen]`` table starts from ``build/spares/final/xre.def`` and keeps
the base layers, the clock tree, the pins, the outline, M5 to M9 and V5 to
V8. The goals of release 1.3 are kept: setup at least +100 ps at SS in
``func``, hold at least +20 ps at FF, at most 7,500 um2 of cells and at
most 66.3 mW. The plan is section 17 of the floorplan and constraints
document, and its review is section 7 of the design review.

Runs 54 and 56 are runs of the ECO stage, and runs 55 and 57 sign-offs of
their layouts. Run 58 traces the IR drop of release 1.3, which 1.4
carries, and run 59 measures the memory of one sign-off run to set the
schedule of ``make signoff``. Runs 60 and 61 are release runs.

1 The Stage
-----------

``make status-eco`` (``tools/stop_status.mk``) runs the stage in
``build/stop_status`` from the 1.3 layout as make rebuilds it. Its steps
are the following.

* ``scripts/eco_points.py`` finds the points of
  ``eco/stop_status/points.tsv`` in the 1.3 netlist, by RTL register name
  and by function. A derived term is compared over the full truth table of
  a net's cone, after a filter of 256 random patterns, and copies behind
  buffers and inverter pairs are listed too.
* ``flow/eco_metal.tcl`` with ``ECO_STEP=change`` and the change list
  ``eco/stop_status/change.tsv`` chooses an island for each group by the
  summed Manhattan distance, makes the connections and writes
  ``plan.tsv`` and ``spares_used.tsv``.
* ``scripts/def_splice.py prune`` removes the wiring of cut pins and of
  the used islands' tie nets.
* The route step routes the new branches on M2 to M4 in a scratch
  session, with every other net held as special wiring, and the splice
  copies them into the 1.3 DEF.
* The final step adds fill, connects the supplies, checks the rules
  against the start and writes ``eco_metal.rpt``.

The GDS, the timing views (one session a corner) and the picture
``doc/xre_stop_status_eco.png`` follow.

2 Change at the Gate Level
--------------------------

Synthesis of the patched copy counted 37,188 cells, 10,794 of them
registers (sign-off's size check counted 37,177, against 37,302 for
release 1.3). It maps the next state of STOPPED into a NOR2 of the reset
and an OA33 over the stop with a sweep pending, the take of a stripe that
is not the last, the start and the register's own state. Those cells
cannot be placed in a metal-only change, so the ECO builds the same
function from spare gates and nets that the 1.3 netlist already holds.
The cells are given in the following table. ``S`` is STOPPED, ``P`` the
pending sweep and ``R`` the released ``clk`` reset.

======  ===========  ==========================================================  ===================================
Island  Role         Function                                                    Output
======  ===========  ==========================================================  ===================================
14      ``nor_a``    NOR2(pending_n, sweep_left), P and stop                     ``status_stop_pending``
14      ``or``       OR2(at_last_n, not_taken)                                   ``status_not_last_taken``
14      ``and``      AND2 of the two above                                       ``status_set``
14      ``nor_b``    NOR2(not S, start_next), S kept                             ``status_keep``
14      ``ao``       AO22(R, set, R, keep)                                       ``status_next``
14      ``flop_a``   SDFHx1, D = ``status_next``, QN on ``scan_chain_4_48516``   ``stopped_n``
23      ``or``       OR2(register_idle, address_0_n)                             ``status_read_idle``
23      ``nor_a``    NOR2(above, not S)                                          ``status_read_stopped``
23      ``nand_a``   NAND2(address_1_n, address_2_n)                             ``status_read_high_n``
23      ``nand_b``   NAND2(address_3_n, access_write_n)                          ``status_read_low_n``
23      ``nor_b``    NOR2 of the two NANDs                                       ``status_read_status``
23      ``ao``       AO22(read_data_next, read_data_next, read_stopped,          ``status_read_data``, to D of
                     read_status)                                                ``u_cdc.read_data_q[3]``
01      ``delay``    HB2xp67 in front of D of ``in_data[17]`` of ingress 1       ``status_hold_ingress_1_data_17``
08      ``delay``    HB2xp67 in front of D of ``in_data[45]`` of ingress 1       ``status_hold_ingress_1_data_45``
04      ``delay``    HB2xp67 in front of D of ``in_valid`` of ingress 1          ``status_hold_ingress_1_valid``
09      ``delay``    HB2xp67 on the net of port ``hrq_data[22]``                 ``status_hold_host_data_22``
======  ===========  ==========================================================  ===================================

The old D net of ``read_data_q[3]`` is cut from the register and feeds
both pins of the AO22's first pair. The four delay cells close hold
(section 5). Every cell load of the port net ``hrq_data[22]`` moves
behind island 09's delay cell.

3 Run 54: ECO Stage, Five Attempts
----------------------------------

Run 54 carried STOPPED alone and took five attempts to reach a clean
layout.

The first attempt found no place to join address bit 2. The QN net of
``access_address[2]``, the point that the first version of
``scripts/eco_points.py`` gave, drives only an inverter through 0.5 um
of wire, so it had no free M2 to M4 shape. The points now include copies
behind buffers and inverter pairs, and the stage takes the nearest copy
with a piece of wire of 0.6 um or more. A second copy, ``net884``, had
only pieces under 0.39 um, so the join went to ``net6979``.

The second attempt failed in the route step, where the router found no
access point for ``spare_14_aoi/A1``. The M2 wire of ``net3172`` runs over the
AOI22's A1 pin (y 36.018 to 36.036 um) in island 14. The set group now
uses NOR2, OR2, AND2, NOR2 and AO22 without the AOI22, and a 2-2 gate
takes one net on both pins of a pair instead of a tie.

The third attempt left 4 router violations (end-of-line keep-out and
spacing on M2 at 27.92 and 35.75 um) between the held wire of
``spare_14_low`` and the new ``status_next`` at the flop's D pin. The tie
nets of used islands are now routed anew.

The fourth attempt routed cleanly, but the final rule check found 7
violations (end-of-line and spacing) against the start's 0. They lay
between new branches and third nets (``_36233_``, ``_10264_``) at two
joins on M2 pads of vias at x = 18.31 um, which the route step had
discounted as ends of scratch pins. Only violations of the held net
itself are discounted now, a pad join must be clear of third nets'
shapes, and a net with no clear join and no wire above M4 is routed anew.

The fifth attempt was clean. The stage reported the following lines.

::

    group set: island 14, 149.7 um of distances summed
    group read: island 23, 178.2 um of distances summed
    used 12 spares in 2 islands, 11 new nets, 14 joined nets, 1 cut pins, 4 tie nets routed anew
    join _10497_ on the M3 wire at 8244 94995 8262 95095, 13.20 um from spare_23_nand_b/B, not clear
    violations of the new wiring: 0, at scratch pins' ends: 0
    slow  setup   117.7 ps  hold    41.1 ps
    fast  setup   254.0 ps  hold    20.7 ps
    rule violations: 0 at the start, 0 after the change
    wiring faults: 0

The worst new path in the stage's extraction is the old D logic of
``read_data_q[3]`` through the new AO22, +117.7 ps at SS, and every new
hold path keeps +64.6 ps or more at FF. The final DEF hashed
``9b65e7fe...`` and was identical at 2, 3 and 4 threads.

4 Run 55: First Sign-off
------------------------

``signoff run signoff/xre_stop_status.toml`` on the layout of run 54, on
cores 8 to 12, ran for 1,723 s and ended with these lines::

    FAIL  rebuilt      2 of 3 items passed, 1 s
            fail views/xre.lef: differs from build/stop_status/views/xre.lef
    PASS  frozen       13 of 13 items passed, 188 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail hold_slack_ns: 0.019248 (at least 0.02)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for xre_stop_status: run once with --record, and commit it
    SIGNOFF FAIL xre_stop_status (not signed off): 29 passed; failed: rebuilt, goals, record; not applicable: antenna, levels

The other 29 checks passed, among them equivalence (6 of 6), LVS, DRC
(77 of 384 windows), slack, power, IR, the bench (16 of 16), the gate
runs (24 of 24), mutants (2 of 2), coverage, crossings and the faults (7
of 7).

The abstract failed because an abstract written from a database read
back from a DEF lists the supply pins first. ``scripts/abstract_lef.py``
now puts the supply pins after the signal pins. The abstracts of the
earlier releases stayed byte-equal.

Hold missed its goal by 0.75 ps at five input-port ends, which release
1.3 had held with little margin. The port budgets count from the ``clk``
sink nearest the mean clock arrival. The ECO's wiring added up to 0.2 fF
to several clock leaf nets (``clknet_leaf_6_clk``, ``_9_``, ``_14_`` and
``_17_`` among them), the mean moved, and the reference changed from
``g_ingress[2].u_ingress.queue_data[216]/CLK`` (126.3 ps at FF) to
``g_bank[2].u_bank.xor_word[103]/CLK`` (125.4 ps). Every ``clk`` input
port therefore lost 0.9 ps of hold. The worst path's report shows the new
reference::

    0.0184    0.0024    0.1254 ^ g_bank[2].u_bank.xor_word[103]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
              0.0000    0.1254 v input external delay

The five ends are given in the following table, from sign-off's hold
slack at FF in ``func``.

===========================================  ===============  ===========  ==========
End (port to D)                              Release 1.3      Run 55       Change
===========================================  ===============  ===========  ==========
``ing1_data[17]`` to ``in_data[17]``         +20.17 ps        +19.25 ps    -0.92 ps
``ing1_valid`` to ``in_valid``               +20.31 ps        +19.39 ps    -0.92 ps
``hrq_data[22]`` to ``skid_entry[22]``       +20.39 ps        +19.45 ps    -0.94 ps
``ing1_data[45]`` to ``in_data[45]``         +20.73 ps        +19.81 ps    -0.92 ps
``hrq_data[12]`` to ``skid_entry[12]``       +21.19 ps        +20.26 ps    -0.94 ps
===========================================  ===============  ===========  ==========

The run's other figures are given in section 7.

5 Run 56: Hold Closure
----------------------

Run 56 added the hold cells in two attempts of the stage, with STOPPED's
change as in run 54.

The first attempt put a delay cell in front of D at all five ends. The
only free delay cell for ``skid_entry[22]`` was island 14's, 85.6 um
away, and the stage measured the following lines.

::

    used 17 spares in 7 islands, 16 new nets, 19 joined nets, 6 cut pins, 8 tie nets routed anew
    status_hold_host_skid_12 spare_09_delay/Y                         75.8      61.5  hrq_valid to u_hostq.skid_entry[12]$_DFFE_PP_/D
    status_hold_host_skid_22 spare_14_delay/Y                        -15.2      98.5  hrq_valid to u_hostq.skid_entry[22]$_DFFE_PP_/D
    slow  setup   -15.2 ps  hold    41.1 ps

The skid entries' D logic lies on the host port's setup path from
``hrq_valid``, so a delay cell in front of D costs setup there. The
attempt was rejected.

The second attempt keeps the delay cells in front of D at the three
ingress ends (islands 01, 08 and 04, with summed distances of 25.2, 37.2
and 38.3 um). The host end gets island 09's delay cell on the net of the
port ``hrq_data[22]`` (16.1 um), which delays only that port's data and
leaves ``hrq_valid`` alone. ``skid_entry[12]`` kept +20.26 ps and was not
changed. Islands may now be shared by groups, by role. The stage reported
these lines::

    group hold_host_data_22: island 09, 16.1 um of distances summed
    used 16 spares in 6 islands, 15 new nets, 18 joined nets, 5 cut pins, 8 tie nets routed anew
    slow  setup   117.6 ps  hold    41.1 ps
    fast  setup   254.0 ps  hold    21.1 ps
    rule violations: 0 at the start, 0 after the change

Through the new cells the stage measured 150.2 to 194.1 ps of setup at SS
and 52.8 to 79.0 ps of hold at FF. The final DEF hashes
``89064e127d024da4f866cdee72a4852c8015c0f5d80a38c6b64d1114756719a6``. A
sign-off of the slack check alone on this layout ended with these lines::

    PASS  slack        42 of 42 items passed, 149 s
    figures: period_ns=0.909 setup_slack_ns=0.14103 hold_slack_ns=0.020256

The ends compare as given in the following table, from sign-off's hold
slack at FF in ``func``. The worst hold path of ``skid_entry[22]`` now
starts at ``hrq_valid``.

===========================================  ===========  ===========
End                                          Run 55       Run 56
===========================================  ===========  ===========
``in_data[17]`` of ingress 1                 +19.25 ps    +71.85 ps
``in_valid`` of ingress 1                    +19.39 ps    +74.68 ps
``skid_entry[22]``                           +19.45 ps    +38.56 ps
``in_data[45]`` of ingress 1                 +19.81 ps    +75.51 ps
``skid_entry[12]``                           +20.26 ps    +20.26 ps
Whole layout                                 +19.25 ps    +20.26 ps
===========================================  ===========  ===========

The worst hold end is now ``hrq_data[12]`` to ``skid_entry[12]``, 0.26 ps
over the goal. Setup at SS stayed at +141.0 ps. Its worst path is the new
read path, from ``u_cdc.access_address[0]`` through the new AO22 to
``read_data_q[3]``, which the stage's extraction reads 23.4 ps lower at
+117.6 ps. The cause of that difference was not traced. The host port's
worst setup path ends at ``u_hostq.ready_q`` with +148.4 ps, and the path
from ``hrq_data[22]`` through the delay cell to ``skid_entry[46]`` keeps
+152.0 ps.

6 Spares, Layers, Nets and Masks
--------------------------------

The ECO uses 16 spares of 6 islands: 11 gates and one flop for STOPPED
and 4 delay cells for hold. Release 1.3 placed 817 spare cells in 43
islands, and 801 are left. The used and remaining roles are given in the
following table. The other 37 islands are untouched.

======  ============================  ===================================================
Island  Used                          Left
======  ============================  ===================================================
14      ``nor_a``, ``or``, ``and``,   ``tie_lo``, ``tie_hi``, ``inv_a``, ``inv_b``,
        ``nor_b``, ``ao``,            ``buf``, ``nand_a``, ``nand_b``, ``xor``,
        ``flop_a``                    ``xnor``, ``aoi``, ``oai``, ``flop_b``, ``delay``
23      ``or``, ``nor_a``,            ``tie_lo``, ``tie_hi``, ``inv_a``, ``inv_b``,
        ``nand_a``, ``nand_b``,       ``buf``, ``and``, ``xor``, ``xnor``, ``aoi``,
        ``nor_b``, ``ao``             ``oai``, ``flop_a``, ``flop_b``, ``delay``
01      ``delay``                     all other roles
04      ``delay``                     all other roles
08      ``delay``                     all other roles
09      ``delay``                     all other roles
======  ============================  ===================================================

All new wiring lies on M2 to M4 with vias V1 to V3. No VIA45 was added or
removed, and no wire on M5 or above changed. The nets of the change fall
into the following groups.

* New nets: the 11 outputs of section 2's gates, and the 4 outputs of the
  delay cells.
* Joined on their own M2 to M4 wire: ``_10709_`` (pending_n, M3),
  ``_16279_`` (not_taken, M2), ``net6035`` (reset_released, M3),
  ``_14642_`` (register_idle, M4), ``net6979`` (address_2_n, M2),
  ``_00287_`` (address_3_n, M2) and ``_10497_`` (access_write_n, M3).
* Routed wholly anew on M2 to M4 because no clear join was found:
  ``_37338_`` (sweep_left), ``_10750_`` (at_last_n), the flop's QN chain
  net ``scan_chain_4_48516``, ``_37354_`` (start_next), ``_00284_``
  (address_0_n) and ``_00285_`` (address_1_n).
* Cut at a D pin and routed anew, with no wiring left after the cut:
  ``_14798_`` (read_data_next) and the D nets of the three ingress ends
  (``net8004``, ``net8003``, ``net8059``). The port net ``hrq_data[22]``
  gains the delay cell as its one cell load.
* Tie nets routed anew: ``spare_14_low``, ``spare_14_high``,
  ``spare_23_low`` and ``spare_23_high``, and the low tie nets of islands
  01, 04, 08 and 09, which held the delay cells' inputs.

The own mask check (``scripts/compare_masks.py``) compares the GDS with
that of release 1.3 layer by layer. It compared 42 layers and found the
same 6 changed on both layouts, as given in the following table. Every
other mask, M1, V0 and V4 to M9 among them, is reused unchanged. The
check of the run-56 layout took 209 s and 1.2 GB.

======  ====  =========================  =========================
Layer   Mask  Run 54, XOR polygons, um2  Run 56, XOR polygons, um2
======  ====  =========================  =========================
20/0    M2    319, 0.3212                515, 0.5570
21/0    V1    83, 0.0269                 151, 0.0489
25/0    V2    123, 0.0399                156, 0.0505
30/0    M3    443, 4.0611                607, 5.2269
35/0    V3    171, 0.0739                250, 0.1080
40/0    M4    254, 3.5046                381, 5.3719
======  ====  =========================  =========================

Two bad inputs make the check fail as they must::

    MISS  7/0 Gate drawing changed: 2 XOR polygons, 0.0065 um2, 0 labels
    MISS  50/0 M5 drawing changed: 293 XOR polygons, 25.0644 um2, 0 labels

The first moves one gate shape in a copy of a cell by 0.012 um, and the
second an M5 stripe by 0.1 um. The own net check
(``scripts/compare_nets.py``) compares the nets of the two DEFs with the
stage's plan. It reported the following line on the layout of run 56,
where run 54 gave 45,412 nets with 18 changed and 11 added.

::

    45401 nets before, 45416 after: 26 changed, 15 added, 0 removed, 0 outside the plan

A plan with its first join left out makes it fail on ``_10709_ changed
outside the plan``. The pool check with the list of used spares passed,
and two bad lists failed it, one that leaves out a used spare (``tie
spare_14_nor_a/A on _10709_, not the net of spare_14_tie_lo``) and one
that names an unused spare (``used spare_01_inv_a is listed but keeps its
ties and an open output``).

The ``[frozen]`` check of run 55 passed on the layout of run 54 (``PASS
frozen 13 of 13 items passed``). It holds the base layers, the clock
tree, the pins, the outline, and M5 to M9 with V5 to V8 of release 1.3.
Run 57 passed the same check on the layout of run 56.

6.1 New Paths
~~~~~~~~~~~~~

Each new load of the layout of run 56 is given in the following table
with its setup slack at SS and hold slack at FF, which the stage measures
through the new pin after its extraction, beside the cost that
``scripts/spare_cost.tcl`` gives for its master at the wire that the ECO
added to its net (``make status-paths``). Some lengths differ from those
of run 54 (section 17.3 of the floorplan and constraints document) by up
to 0.9 um, because the route step ran again.

==================  ======================  ========  ========  =======  ========  =======
Net                 New load                Master    Added um  Cost ps  Setup ps  Hold ps
==================  ======================  ========  ========  =======  ========  =======
_10709_             spare_14_nor_a/A        NOR2x1    27.2      91.6     596.7     78.3
_37338_             spare_14_nor_a/B        NOR2x1    28.7      96.1     304.7     110.5
_10750_             spare_14_or/A           OR2x2     27.3      85.0     598.9     75.9
_16279_             spare_14_or/B           OR2x2     7.1       39.9     418.9     89.7
scan_chain_4_48516  spare_14_nor_b/A        NOR2x1    74.0      257.5    608.4     78.7
scan_chain_4_48516  spare_23_nor_a/B        NOR2x1    74.0      257.5    574.9     83.4
_37354_             spare_14_nor_b/B        NOR2x1    28.9      96.7     264.8     102.3
net6035             spare_14_ao/A1          AO22x1    25.2      106.9    438.2     153.5
net6035             spare_14_ao/B1          AO22x1    25.2      106.9    437.2     156.3
_14642_             spare_23_or/A           OR2x2     20.1      68.7     432.3     123.5
_00284_             spare_23_or/B           OR2x2     21.0      70.7     603.3     78.9
_00285_             spare_23_nand_a/A       NAND2x1   10.8      34.6     622.9     77.2
net6979             spare_23_nand_a/B       NAND2x1   11.1      35.5     524.9     110.1
_00287_             spare_23_nand_b/A       NAND2x1   8.0       26.2     641.7     68.3
_10497_             spare_23_nand_b/B       NAND2x1   13.7      44.1     618.9     80.5
_14798_             spare_23_ao/A1          AO22x1    10.2      55.7     120.8     65.2
_14798_             spare_23_ao/A2          AO22x1    10.2      55.7     117.6     64.6
net8004             spare_01_delay/A        HB2xp67   12.5      111.5    194.1     75.4
net8003             spare_08_delay/A        HB2xp67   17.9      137.8    190.2     78.5
net8059             spare_04_delay/A        HB2xp67   18.9      142.0    158.7     79.0
hrq_data[22]        spare_09_delay/A        HB2xp67   7.4       83.0     150.2     52.8
==================  ======================  ========  ========  =======  ========  =======

The check ended with the line ``21 new loads, 0 under +100 ps setup or
+20 ps hold``. The tightest new path is the read path into
``read_data_q[3]``, which sign-off reads at +141.0 ps. No branch needed a
buffer or inverter pair, the 74 um branch of the register's own output
included, which costs 257.5 ps at that length.

6.2 Own Checks of the Layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make status-checks`` on cores 8 to 14 checked the layout of run 56 with
the following results.

* Rules: 0 block segments on the 933 reserved M7 tracks, 0 clock-trunk
  segments below M6 outside pin access, and all 7,804 listed instances
  padded.
* Floorplan, clock tree in both modes at SS, FF and TT, utilization
  (53.9% at the end, SLVT 1.8% of 44,182 cells) and hold buffers: pass.
* Scan shift through 9 chains and 10,857 scan flops: pass.
* Abstract: 933 of 933 reserved tracks open and 735 signal and 2 supply
  pins as in release 1.0. The timing models stay within 14.6 ps of the
  flat block at SS (APB setup).
* The seven stop runs: pass on the RTL copy in 9 s, and on the netlist
  of run 56 from each of the three random starts (2, 11 and 23) in 80 to
  82 s.
* The four-state run on the copy: pass.

``make paths`` on the layout of run 56, with the slack check of sign-off
as its reference, wrote the worst path of each class
(``runs/paths/stop_status/``) and agreed with sign-off within 0.04 ps in
every mode and corner. The classes compare with those of release 1.3 as
given in the following table.

===========  ===========  ===========
Class        Release 1.3  Run 56
===========  ===========  ===========
Other        +163.6 ps    +141.0 ps
Ports        +149.5 ps    +148.4 ps
CRC          +174.5 ps    +174.5 ps
Crossbar     +177.2 ps    +177.2 ps
SRAM write   +213.4 ps    +213.4 ps
Gather       +227.7 ps    +227.7 ps
===========  ===========  ===========

The new read path into ``read_data_q[3]`` is now the worst path of the
other class and of the block. The port class lost 1.1 ps on the same path,
``hrq_valid`` to ``u_hostq.ready_q``. The hold buffer check counts 1,382
hold buffers, as in release 1.3, because the delay cells are spares.

7 Run 57: Sign-off with --record
--------------------------------

``signoff run signoff/xre_stop_status.toml --record -j 8`` on the layout
of run 56, on cores 0 to 7, ended with this line::

    SIGNOFF PASS xre_stop_status: 31 passed; not applicable: antenna, levels, record

The record check does not apply, because ``--record`` writes the row,
which is in ``runs/signoff.csv``. The goals passed 8 of 8, frozen 13 of
13, equivalence 6 of 6, the faults 7 of 7, the bench 16 of 16, the gate
runs 24 of 24 and mutants 2 of 2, with survivors 21, 91 and 104 (section
11). DRC, LVS, IR and power passed. The figures of runs 55 and 57 are
given in the following table against release 1.3 (run 50).

================================  ==================  ==============  ==============  ==============
Figure                            Goal or limit       Release 1.3     Run 55          Run 57
================================  ==================  ==============  ==============  ==============
Setup slack, SS, ``func``         at least +100 ps    +149.5 ps       +141.0 ps       +141.0 ps
Hold slack, FF                    at least +20 ps     +20.2 ps        +19.2 ps        +20.3 ps
Cell area                         at most 7,500 um2   7,481.0 um2     7,481 um2       7,481 um2
Power on the workload, TT         at most 66.3 mW     65.832 mW       65.833 mW       65.834 mW
Static IR drop, VDD and VSS       at most 2%          1.78%, 1.61%    1.78%, 1.61%    ir passes
Synthesized cells                                     37,302          37,177          37,177
Timed endpoints                                       46,396          46,398          46,398
Wire length                                           442,513 um      442,860 um      442,973 um
================================  ==================  ==============  ==============  ==============

Run 57 carries the grid and placement of release 1.3, so its IR drop is
read as that of release 1.3 (section 8).

After run 57, ``make status-checks`` on the layout of run 56 ended with
exit status 0 and every item passing (section 6.2). The clock tree check
read the following figures for the 10,771 ``clk`` sinks, against 350 ps
of insertion and 80 ps of skew.

=======  ==========  ========
Corner   Insertion   Skew
=======  ==========  ========
SS       243.4 ps    51.4 ps
FF       149.2 ps    35.8 ps
TT       182.5 ps    40.3 ps
=======  ==========  ========

The skew at SS is derated, 18.9 ps nominal, and the 11 SRAM clock pins
have 42.7 ps of skew at SS. Utilization is 53.9% at the end and 50.1% at
the floorplan. The timing models stay within 14.6 ps of the flat block at
SS and 7.0 ps at FF. The hold buffer check counts 1,382 buffers (limit
3,500) and 672 on SRAM inputs (limit 708). The pool, mask and net checks
passed and failed on their bad inputs, and the new-path table had 21 new
loads, none under +100 ps of setup or +20 ps of hold.

8 Run 58: IR Drop of Release 1.3
--------------------------------

Release 1.3 raised the worst static IR drop from 1.31% to 1.78% on VDD,
against 2% for the block. Run 58 ran the power and IR checks of sign-off
(``--only power,ir``, cores 8 to 10, about 8 minutes each) on the final
layouts of releases 1.1, 1.2 and 1.3. Every run gave SIGNOFF PARTIAL
with both checks passing.

The rise is one local hot spot at the row ends in the west of channel 0,
not a change of the grid or of the region's current. The power grid is
byte-equal in the three releases (SPECIALNETS hash
``ba3444409fb551d4``). The rows of channel 0 run from x = 40.122 to
48.006 um, and the 5.4 um pitch of the M5 straps puts one VDD/VSS pair
inside them, at 44.772 and 44.580 um. The west 4.65 um of every row is
fed only along the M1 and M2 rails, about 28 ohm/um in parallel, through
one V2 to V4 stack of about 20 ohm. The east stub of channel 3 is 5.18 um
long and has the same weakness.

The fresh clock tree of release 1.3 placed ``clkbuf_leaf_0_clk``
(BUFx16f, 49.5 uA) at the far west end of such a stub, 3.95 um from the
via column. Its net carries 34.3 fF against 12.0 fF in release 1.2. The
drop at the buffer splits as given in the following table, in mV.

=====================================================  =====================  =====================
Part of the path                                       1.2 at (40.82, 43.47)  1.3 at (40.82, 43.47)
=====================================================  =====================  =====================
Top grid, feeds to the M5 strap (M5 to M9)             5.4                    5.6
V2 to V4 stack onto the rail (about 20 ohm)            0.50 (24.7 uA)         1.27 (62.7 uA)
M1 and M2 rail from the via to the point (3.95 um)     0.26 (6.0 uA)          5.56 (51.7 uA)
Total                                                  6.16                   12.43
=====================================================  =====================  =====================

Of the 6.27 mV rise, 6.07 mV lies in the stack and the rail, drawn by one
cell. The region's current hardly changed (545 against 555 uA within 10
um), and its cell density fell from 49.7% to 45.6%. No spare island lies
within 10 um (``spare_10`` at 17.3 um). The tree grew from 354 to 410
clock buffers, and clock power from 4.664 to 5.065 mW, which took the
total from 65.395 to 65.832 mW. Which input of the fresh build moved the
tree was not traced.

The releases compare as given in the following table. The 1.1 layout
gives the figures of 1.2, because the ECO of 1.2 kept 1.1's placement and
tree.

==========================  =====================================  ========================================
Figure                      Releases 1.1 and 1.2                   Release 1.3
==========================  =====================================  ========================================
Worst VDD drop              1.307%, 9.15 mV, remap table           1.776%, 12.43 mV, ``clkbuf_leaf_0_clk``
                            (15.20, 83.81)                         (40.82, 43.47)
Worst VSS drop              1.337%, 9.36 mV,                       1.611%, 11.28 mV, ``clkbuf_leaf_0_clk``
                            ``clkbuf_leaf_29_clk``
VDD drop at (40.82, 43.47)  6.16 mV                                12.43 mV
Rail stub current           6.0 uA                                 51.7 uA
Clock buffers, power        354, 4.664 mW                          410, 5.065 mW
Total power, TT             65.395 mW                              65.832 mW
==========================  =====================================  ========================================

The fix belongs to the next base-layer revision. Every row segment in a
shared channel gets an M5 VDD/VSS strap pair within about 1.5 um of each
end, with V2 to V4 stacks onto every rail and V5 onto the M6 straps. That
is a pair at the west edge of channel 0 (VDD 40.572 um, VSS 40.380 um)
and one at the east edge of channel 3 (about 189.95 um). What-if runs on
a copy of the 1.3 database, which reproduced the check's figures exactly
before any change, gave the following estimates. The straps were not
checked for DRC or against the M5 signal wiring of the channels, and the
moved buffer was not legalized or timed.

===========================================================  =====================  =====================
Case (estimate)                                              VDD worst              VSS worst
===========================================================  =====================  =====================
1.3 as built                                                 1.78%, 12.43 mV        1.61%, 11.28 mV
Strap pair at the west edge of channel 0                     1.31%, 9.18 mV         1.31%, 9.17 mV
Strap pairs at channel 0 west and channel 3 east             1.31%, 9.18 mV         not run
``clkbuf_leaf_0_clk`` moved onto the via column              1.31%, 9.16 mV         not run
===========================================================  =====================  =====================

Keeping BUFx12 and larger clock buffers out of the first 3 um of the open
channel ends is a weaker fix, which protects only the cells that it
names. A metal-only release cannot change the grid, because the straps and
their vias lie on M5 and below and the clock tree and placement are
frozen. Release 1.4 therefore carries the drop of release 1.3. Run 55
measured the same figures on the layout of run 54::

    Worstcase IR drop: 1.24e-02 V
    Percentage drop  : 1.78 %

The figure of run 57 is given in section 7. All IR figures rest on the
typical-only SRAM views and the assumed SRAM power, so they are
estimates.

9 Run 59: Memory of One Sign-off Run
------------------------------------

Run 52 ran out of memory with five sign-off runs side by side, and a
later rerun of the 1.3 release with four. In the rerun the killed run of
``xre_sweep_stop`` printed ``PASS  placement    4 of 4 items passed``
where its verdict should have been. Run 59 sampled the memory of one
sign-off run of ``xre_spares`` on the 1.3 layout every 2 s, over the
whole process tree. The results are given in the following table.

=========================  ==========  =================  ================================
Run                        Duration    Peak tree RSS      Largest process
=========================  ==========  =================  ================================
8 cores (0 to 7)           21.1 min    21.1 GB at 2:46    run process 7.2 GB
4 cores (0 to 3)           41.2 min    14.0 GB at 18:57   tool session 6.8 GB
4 cores, ``-j 2``          stopped at  12.9 GB            tool session 6.75 GB
                           49.8 min
=========================  ==========  =================  ================================

The peak of the 8-core run lies in the timing check: the run's own
process held 6.4 GB, six timer sessions 12.9 GB and the bench compile
about 2 GB. A second peak of 15.6 GB came at 4:35, when one grid session
held 6.8 GB. Two 4-core runs side by side took 41 minutes for the pair
and peaked at 22.1 GB together, so they gain no time over two 8-core runs
in a row. Every measurement run ended SIGNOFF FAIL only for the abstract
compare, because the 1.3 views were not built in its folder, and its
other figures equal those of run 50.

The schedule counts 34 GB for one run in the worst case (the grid session on
the timing peak, plus 20% for the derivative) and 6 GB for one set of
own checks (an estimate), which leaves 5 GB of 47 GB free, or about 18 GB
as measured. ``make signoff`` now runs the following schedule.

* Builds side by side as before: block and ECO on cores 0 to 3, grade on
  4 to 7, derivative on 8 to 11, and the revision on 12 to 14, with 1.3
  first and the 1.4 ECO after it.
* Sign-off one configuration at a time on cores 0 to 7 (``-j 8``), in the
  order ``xre``, ``xre_sweep_stop``, ``xre_1300``, ``xre_slots10``,
  ``xre_spares``, ``xre_stop_status``.
* One set of own checks at a time on cores 8 to 14, beside the sign-off
  runs.

A run that ends without a verdict now prints ``<name>: no verdict`` and
fails the recipe. The whole run is expected to take about 2.7 to 3.2
hours. The own checks' memory and time and the sign-off runs of the other
five configurations were not measured.

10 Runs 60 and 61: Release Sign-off
-----------------------------------

Run 60 was ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
``f1bd009``, with an empty build folder. The six layouts were built in
about 14 minutes, and their final DEFs hash as the earlier builds (1.1
``52413a42``, 1.2 ``125d1879``, 2.0 ``8a1b7464``, 3.0 ``5762105c``, 1.3
``d515c3cb`` and 1.4 ``89064e12``). The sign-off of ``xre`` gave the
following line.

::

   SIGNOFF PASS xre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks of the block passed. Those of the sweep-stop ECO failed,
because the recipe ran them first while the sign-off runs were still at
the block, and their path step reads the ECO's sign-off folder.

::

   [ERROR STA-0340] cannot open 'build/signoff/xre_sweep_stop/timing/func/SS/effective.sdc'.
   make[2]: *** [scripts/checks.mk:166: stop-paths] Error 1

Every other item of those checks passed. The recipe now runs that
layout's checks last and waits for the sweep-stop sign-off's verdict
(commit ``2994b5b``), and run 60 was stopped 40 minutes in.

Run 61 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
the release commit ``2994b5b``, with an empty build folder. The commits
after ``2994b5b`` change only documents and run records. It took
2 h 29 min. Its last lines follow.

::

   SIGNOFF PASS xre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS xre_sweep_stop: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS xre_1300: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS xre_slots10: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS xre_spares: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS xre_stop_status: 32 passed; not applicable: antenna, levels
   own checks block: PASS
   own checks stop: PASS
   own checks grade: PASS
   own checks slots10: PASS
   own checks spares: PASS
   own checks status: PASS

The six final DEFs hash as in run 60 and the earlier builds.

11 Tests
--------

``eco/stop_status/bench.patch`` adds a model of STOPPED that is checked at
every ``STATUS`` read, and the run ``stop_status``. It covers the keep and
clear cases, both resets, ``REMAP[16n]`` to ``REMAP[16n+2]`` for n = 0 to
15 with STOPPED set, STOP stepped from 3 cycles after to 5 cycles before
the epoch end at which ``SWEEP_LAST`` is due, and ``SWEEP_LAST`` alone and
third in flight. ``make status-sim`` passed 7 stop runs on the RTL copy,
and the gate-level runs passed 7 runs from each of three random starts (2,
11 and 23) on the netlists of runs 54 and 56. The 1.3 netlist, which has
no STOPPED, fails 6 of the 7 runs. Three planted faults each fail
``stop_status``.

* ``status_no_arm``: ``REMAP[1] with STOPPED 1: register 404 reads
  6b7f3f8f, expected 6b7f3f87``.
* ``status_plain_set``: caught at offset 0 only.
* ``status_no_clear``.

The faults of release 1.2 are caught on the 1.4 copy. Sign-off's mutants
check passed 2 of 2 with three survivors. Survivors 21 (the watchdog
count of ``xre_slots``) and 91 (the bank's ``read_valid``) are those of
release 1.3. Survivor 104 holds ``sweep_start`` at 0 in the
``~sweep_start`` term of ``choose_sweep``. It is likely equivalent,
because a start needs ``SWEEP_BUSY`` at 0, so no sweep is pending in the
start's cycle, but this was not proved.

CI adds ``status_function`` (``signoff --only lock,design,bench`` on the
1.4 copy) and ``status_stop_runs`` (``make status-sim``). CI passed 21 of
21 steps in 1,068 s (17.8 min) from a fresh clone of ``3d2fe7c`` with an
empty HOME, on a machine loaded by run 57 and the own checks. The two new
steps took 53 s and 54 s. The later commits change the cost script,
which CI does not run, the run records, the views and the documents.

12 Not Checked
--------------

* The hold cells of run 56 lie only on port paths, and no bench run
  aims at them apart from the stop runs and sign-off's gate runs.
* The bench infers the cycle of finding F3 from the boundary between a
  taken and a not-taken stripe, writes only 0x5 in the take cycle, and
  reads no ``STATUS`` before a reset in ``stop_reset``. STOP or START in
  the cycle that a sweep finishes, a ``clk`` reset during a ``STATUS``
  read, a ``pclk`` reset during a STOP write, ``REMAP`` entries with bit 3
  set while STOPPED is 1, remap reads beyond ``16n+2`` and any
  ``HOST_RATIO`` but 0 are untested.
* The stage's extraction reads the new read path 23.4 ps below sign-off.
  The cause was not traced.
* Hold keeps 0.26 ps over its goal at ``skid_entry[12]``, which the ECO
  did not touch.
* The IR fix of section 8 is an estimate on a copy, with no DRC, routing
  or timing of the straps, and it needs a base-layer revision.
* The memory of the own checks and of the other five sign-off
  configurations was not measured.
* The metal-only trial of release 1.3 was not run again after the stage
  was generalized, so its joins may now be taken otherwise.
