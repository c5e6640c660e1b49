# XRE die-failure rebuild engine

XRE rebuilds the chunks of a failed flash die in a 16-channel SSD
controller. It walks every stripe that touches the dead die, reads the 31
surviving members through four 64-bit ingress ports, XORs them into eight
256 x 128 SRAM accumulator slots, drains each rebuilt 4 KiB chunk through a
CRC-32C check onto a 128-bit egress port and sends a relocation record to
the FTL. Host rebuilds are interleaved with the sweep. The block `xre` is
hardened on ASAP7 at 1.1 GHz with 11 SRAM macros and 43,467 placed cells,
and again, as the 1.3 GHz grade of release 2.0, with 43,731. Release 3.0
adds the derivative `xre_slots10`, the same RTL with ten accumulator slots
and 13 SRAMs in an outline of its own, at 1.1 GHz with 49,833 placed
cells.

![Routed xre](doc/xre_routed.png)

The picture shows the routed block: the eleven SRAMs in yellow (the eight
accumulator slots in a row of pairs, the remap table and map queue at the
row's ends, the host queue in the south-west corner), the cell rows in
grey as drawn by their M1 rails, the macro halos in black and the clock
trunk nets on M6 and M7 in green. The grey strip between the two slots of
each pair is their shared channel, and the grey areas above and below the
row are the north and south bands. Signal wiring and the M8 and M9 power
mesh are left out. `make image` draws it from the routed DEF with
`scripts/layout_picture.tcl`, and `doc/xre_routed.png` is a copy. The
ECO of release 1.2 does not show at this scale: `doc/xre_eco.png` is a
close-up of its twelve cells and their nets (`make stop-image`). The
1.3 GHz grade has the same floorplan, pins and macro row, and
`doc/xre_1300_routed.png` is its picture (`make grade-views-copy`).

![Routed xre_slots10](doc/xre_slots10_routed.png)

The ten-slot derivative has a row of five pairs closed by the remap table
at its west end, and its map queue sits in the north band under the map
update pins (`make slots10-views-copy`).

## Release

Release 3.0 is commit `aedad59`, release 2.0 is commit `94aa5ad`, release
1.2 is commit `2fcb987`, release 1.1 is commit `87ad3e3` and release 1.0
is commit `74d6ddb`.

Release 3.0 is the derivative `xre_slots10`: the function of release 1.2
built with `SLOTS` = 10 from synthesis to GDS at 909 ps, in its own
outline of 261.198 x 174.960 um derived from its netlist, with its own
abstract, timing models and pins. Its copy of the RTL is `rtl/` with the
sweep-stop patches and `flow/slots10.patch`, and its bench is that of 1.2
with the test `slot_cycle` added to the apb run by
`flow/slots10_bench.patch`. The same stage scripts build it under
`build/slots10`, reading `flow/slots10.tcl` after `flow/settings.tcl`,
and the 1.1, 1.2 and 2.0 final DEFs stay byte-equal. Its configuration
`signoff/xre_slots10.toml` gave SIGNOFF PASS (30 checks) in its whole
sign-off with `--record` (run 43, `runs/13_release_3_0.rst`), with its
five goals met. `make signoff SIGNOFF_ARGS=--release` on a fresh clone
of `aedad59`, with an empty build folder and `signoff/pending` empty, gave
SIGNOFF PASS for all four configurations at the release bars (30 checks
for `xre`, 32 for `xre_sweep_stop`, 31 for `xre_1300`, 31 for
`xre_slots10`), with the figures of runs 34, 37 and 43, and the project's
own checks then passed on the four layouts (run 44). The four layouts
were built, signed off and checked side by side, and the run took
106 minutes. The commits after `aedad59` change only documents, run
records and the derivative's worst-path reports. The plan of the derivative is section 15
of `doc/floorplan.rst`, its review section 5 of `doc/design_review.rst`,
and its release note section 8 of `doc/release.rst`.

Release 2.0 is a 1.3 GHz speed grade of the block: the function of release
1.2 implemented again from synthesis to GDS with `clk` at 769 ps, in the
outline, pins and abstract of release 1.0, so that it drops into the same
top level in place of 1.2. One flow builds both grades: the stage scripts
read `flow/settings.tcl` and then the grade's `flow/grade_1300.tcl`, and
the grade builds under `build/grade_1300` from the patched copy of the RTL
with `constraints/func_1300.sdc`. `rtl/` and `eco/sweep_stop/rtl.patch`
are unchanged, and the 1.1 and 1.2 final DEFs stay byte-equal. The
grade's configuration `signoff/xre_1300.toml` gave SIGNOFF PASS (30
checks) in its whole sign-off with `--record` (run 37,
`runs/12_release_2_0.rst`), with its four goals met, and the project's own
checks passed on its layout. `make signoff SIGNOFF_ARGS=--release` on a
fresh clone of `94aa5ad`, with an empty build folder and
`signoff/pending` empty, gave SIGNOFF PASS for all three configurations
at the release bars (30 checks for `xre`, 32 for `xre_sweep_stop`, 31 for
`xre_1300`), with the figures of runs 34 and 37, and the project's own
checks then passed on the three layouts (run 38). The three layouts were
built, signed off and checked side by side, and the run took 79 minutes.
The commits after
`94aa5ad` change only documents and run records. The plan of the grade is
section 14 of `doc/floorplan.rst`, its review section 4 of
`doc/design_review.rst`, and its release note section 7 of
`doc/release.rst`.

Release 1.2 adds `CTRL.STOP`, which ends
a busy sweep early (`doc/spec.rst`, section 2.2), as a functional ECO on
the final layout of release 1.1: twelve gates are added to the routed
block and 30 nets are routed again, and no cell of 1.1 is moved, resized
or removed. The RTL in `rtl/` and the flow of 1.1 are unchanged, so `make`
still rebuilds the 1.1 layout exactly. The RTL, bench and model changes
are patches in `eco/sweep_stop/`, which make applies to a copy under
`build/sweep_stop/`, and `eco/sweep_stop/eco.tcl` is the change on the
routed database. The outline, pins, abstract, clock tree and scan chains
are those of 1.1, so the block drops into the same top level unchanged.
Both sign-off configurations, `signoff/xre.toml` for the 1.1 layout and
`signoff/xre_sweep_stop.toml` for the ECO layout, gave SIGNOFF PASS in
the whole sign-off with `--record` of `e540cc5` (run 33), and
`make signoff SIGNOFF_ARGS=--release` on a fresh clone of `2fcb987`, with
an empty build folder and `signoff/pending` empty, gave SIGNOFF PASS for
both at the release bars (30 checks for the block, 32 for the ECO) with
the same figures, and the project's own checks passed on both layouts
after it (run 34, `runs/11_release_1_2.rst`). The commits after `2fcb987`
change only documents and run records.

Release 1.1 keeps the RTL, outline, pins and abstract of 1.0. It cut the
hold buffers from 8,104 to 1,442 at their cause and met its four goals
(hold slack at least 20 ps, setup slack at least 100 ps, cell area at most
7,500 um2 and power at most 66.3 mW), which release 1.2 keeps. It was
signed off at the release bars from a fresh clone of `87ad3e3` (run 29,
`runs/10_release_1_1.rst`), and release 1.0 from a fresh clone of
`74d6ddb` (run 18, `runs/09_release_closure.rst`).

The views are the abstract `views/xre.lef` and the timing models
`views/xre_slow.lib` (SS) and `views/xre_fast.lib` (FF) of the ECO layout,
committed and held equal to the rebuilt ones by sign-off; `make
stop-views` builds them with the GDS, netlist, SPEF and SDC under
`build/sweep_stop/views/`. The 1.3 GHz grade shares the abstract and has
its own timing models, `views/xre_1300_slow.lib` and
`views/xre_1300_fast.lib` (`make grade-views`). `doc/release.rst` is
the release note and `doc/integration.rst` the integration notes.

## Targets and results

Every figure below is of release 1.2, the ECO layout, and comes from
run 34, the release sign-off of a fresh clone of `2fcb987` (equal to run
33, the whole sign-off of `e540cc5`), and the project's own checks on the
ECO layout after it, unless the last column
names another source. `doc/release.rst`, section 6.3,
compares the ECO with release 1.1.

| Target | Limit | Measured | From |
|---|---|---|---|
| clk setup, SS 0.63 V 100 C, 909 ps, 5% OCV, 27 ps uncertainty | slack >= 0 | +111.6 ps (func), +6.34 ns (shift) | sign-off slack |
| Hold at FF (and SS, TT), 8 ps uncertainty | slack >= 0 | +21.0 ps FF, +47.2 ps SS, +29.1 ps TT | sign-off slack |
| pclk 200 MHz, 3% setup uncertainty | slack >= 0 | met in both modes | sign-off slack |
| Modes func and shift (shift at 100 MHz) | both timed | both pass at SS, TT, FF | sign-off slack |
| Port budgets (ingress 365, host 455, command 410, egress 410, map 500 ps, APB 2.5 ns) | as specified | constrained and met | sign-off sdc, slack |
| Clock insertion delay, every flop and all 11 SRAM clock pins | at most 350 ps | 237.6 ps SS, 143.7 ps FF (latest, derated) | `make check-clock-tree` |
| Clock skew | at most 80 ps | 53.8 ps SS derated, 25.0 ps nominal; sign-off 21.7 ps | `make check-clock-tree`, sign-off clocks |
| SLVT share | at most 35% of cells | 1.9% | `make check-utilization` |
| Outline and starting utilization | 3:2 at 50%, die at most 38,300 um2 | fixed 236.682 x 157.680 um core (1.501), 50.0%; die 38,176.5 um2 | `make check-utilization`, sign-off goals |
| Pin sides | as specified | held | `make check-floorplan`, `doc/pins.rst` |
| Signal layers M1 to M7, power on M8 and M9 | as specified | signals on M2 to M7 | sign-off routing |
| Static IR drop, per rail | at most 2% | 1.34% worst rail (estimate, typical SRAM power) | sign-off ir |
| Reserved M7 tracks | zero block segments | 0 segments on the 933 reserved tracks | `make check-rules` |
| Clock trunk below M6 outside pin access | zero | 0 | `make check-rules` |
| Padding on clock gates and cells with six or more signal pins | every listed instance | 7,807 of 7,807 | `make check-rules` |
| Clock trunks beside reserved M7 tracks (the block's own rule) | zero | 0 | `make check-rules` |
| Abstract true of the layout, reserved M7 tracks open | every track, pin and shape | 933 of 933 open, 737 of 737 pins | `make check-abstract` |
| Abstract against release 1.0 | same outline, pins, openings | 735 signal and 2 supply pins, 933 openings as in 1.0 | `make check-abstract` |
| Timing models against the flat block | within 20 ps per port | within 12.5 ps SS, 6.3 ps FF | `make check-models` |
| Sustained rate, 8 slots | at most 4,200 cycles per chunk | 4,097 | bench `workload` |
| Rate, 4 active slots, dead die in the first group | at most 4,200 | 4,099 | bench `four_first` |
| Rate, 4 active slots, dead die in the last group, unequal latencies | at most 4,200 | 4,099 | bench `four_last` |
| Coverage, lines and branches | at least 90% | 100% and 100% | sign-off coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| Planted design faults | each caught | 4 of 4 (2 of the block, 2 of the stop) | sign-off faults |
| Placed cells | about 50,000 (an estimate) | 43,479 (37,302 synthesized) | sign-off placement, size |
| Release 1.1 goals, kept in 1.2: setup, hold, cell area, power | 100 ps, 20 ps, 7,500 um2, 66.3 mW | +111.6 ps, +21.0 ps, 7,373.8 um2, 65.395 mW | sign-off goals |
| ECO: cells added, nets rerouted | at most 40, at most 200 | 12, 30 | sign-off frozen, goals |
| ECO: 1.1 ports, pins, outline, clock tree, placement | unchanged | 0 changes; no cell moved, resized or removed | sign-off frozen |
| ECO: slack through the new cells | slack >= 0 | +298.8 ps setup SS, +57.2 ps hold FF | `make stop-paths` |
| Sweep-stop runs, patched RTL and ECO netlist | every run | 18 of 18 on each (12 of 1.1, 6 new) | `make sim-stop sim-stop-gates` |
| No sweep stripe after a STOP until the next START | proved | unbounded proof, failing copy refuted | `make formal` |
| Hold buffers in the final netlist | at most 3,500 | 1,442 | `make check-hold-buffers` |
| DRC, LVS, router violations | none beyond stock | 0, pass, 0 | sign-off drc, lvs, routing |
| Scan shift through all nine chains | every chain | 9 of 9 | `make check-scan-shift` |

The IR drop and the SRAM timing rest on the SRAMs' typical-only views and
the assumed macro power, so they are estimates.

The figures of the 1.3 GHz grade are given in the following table, from
run 37, the grade's whole sign-off with `--record` on the build of
`0699ea9`, and the own checks on its layout after it (`make
grade-checks`), unless the last column names another source. Its limits
are those of the block, with `clk` at 769 ps and the SRAM power scaled to
1.3 GHz.

| Target of the grade | Limit or goal | Measured | From |
|---|---|---|---|
| clk setup, SS, 769 ps, 5% OCV, 27 ps uncertainty | slack >= 10 ps (goal) | +24.0 ps (func), +6.22 ns (shift) | sign-off slack, goals |
| Hold at FF (and SS, TT) | slack >= 20 ps (goal) | +21.0 ps FF, +48.3 ps SS, +30.3 ps TT | sign-off slack, goals |
| Cell area | at most 7,800 um2 (goal) | 7,373.0 um2 | sign-off goals |
| Power on the workload, TT | at most 80 mW (goal) | 77.37 mW (estimate, typical SRAM power) | sign-off power, goals |
| Static IR drop, per rail, SRAMs at 2.4 and 1.2 mW | at most 2% | 1.55% worst rail (estimate) | sign-off ir |
| Port budgets, in ps as at 1.1 GHz | as specified | constrained and met | sign-off sdc, slack |
| Clock insertion delay and skew | 350 ps, 80 ps | 239.0 ps SS, 143.6 ps FF; 48.3 ps SS derated; sign-off 12.7 ps | `make check-clock-tree`, sign-off clocks |
| SLVT share | at most 35% of cells | 2.5% | `make check-utilization` |
| Outline, pins, abstract | as release 1.0 | byte-equal abstract, comparison passes | `make check-abstract`, sign-off rebuilt |
| Timing models against the flat block | within 20 ps per port | within 15.9 ps SS, 8.1 ps FF | `make check-models` |
| Manufacturability rules | as for 1.1 | 0 reserved-track segments, 0 trunks below M6 or beside reserved tracks, every listed instance padded | `make check-rules` |
| Rates at 0.769 ns | at most 4,200 cycles per chunk | 4,097, 4,099, 4,099 | sign-off bench |
| Coverage, mutants, faults | 90%, 26 of 30 and 14 of 20, each | 100% and 100%, 29 of 30 and 19 of 20, 4 of 4 | sign-off coverage, mutants, faults |
| Stop runs at 0.769 ns, grade RTL and netlist | every run | 18 of 18 on the RTL, 54 of 54 on the netlist from 3 random starts | `make grade-checks` |
| Hold buffers | at most 3,500 | 1,675 | `make check-hold-buffers` |
| Scan shift through all nine chains | every chain | 9 of 9 | `make check-scan-shift` |
| Placed cells | about 50,000 | 43,731 (36,937 synthesized) | sign-off placement, size |
| DRC, LVS, router violations | none beyond stock | 0, pass, 0 | sign-off drc, lvs, routing |

The figures of the ten-slot derivative are given in the following table,
from run 43, its whole sign-off with `--record` on the build of
`be4f7a6`, and the own checks on its layout (`make slots10-checks`),
unless the last column names another source. Its limits are those of the
block at 909 ps, with its own outline.

| Target of the derivative | Limit or goal | Measured | From |
|---|---|---|---|
| clk setup, SS, 909 ps, 5% OCV, 27 ps uncertainty | slack >= 50 ps (goal) | +101.4 ps (func), +6.36 ns (shift) | sign-off slack, goals |
| Hold at FF (and SS, TT) | slack >= 20 ps (goal) | +20.8 ps FF, +52.1 ps SS, +32.3 ps TT | sign-off slack, goals |
| Cell area | at most 9,200 um2 (goal) | 8,459.9 um2 | sign-off goals |
| Power on the workload, TT | at most 80 mW (goal) | 71.07 mW (estimate, typical SRAM power) | sign-off power, goals |
| Die area, 3:2 core at 50% of its own netlist | at most 45,700 um2 (goal) | 45,699.2 um2 (259.038 x 172.800 um core), 50.0% at the start | sign-off goals, `make check-utilization` |
| Static IR drop, per rail, with its own 52 feeds per net | at most 2% | 1.32% worst rail (estimate) | sign-off ir |
| Port budgets | as specified | constrained and met | sign-off sdc, slack |
| Clock insertion delay, every flop and all 13 SRAM clock pins, and skew | 350 ps, 80 ps | 229.4 ps SS, 144.9 ps FF; 67.1 ps SS derated | `make check-clock-tree` |
| SLVT share | at most 35% of cells | 2.7% of 49,833 cells | `make check-utilization` |
| Hold buffers on SRAM inputs | at most 708 (the count of 1.1) | 667 | `make check-hold-buffers` |
| Abstract true of the layout, reserved M7 tracks open | every track, pin and shape | 1,021 of 1,021 open, 737 of 737 pins | `make check-abstract` |
| Timing models against the flat block | within 20 ps per port | within 11.5 ps SS, 5.4 ps FF | `make check-models` |
| Hold buffers | at most 3,500 | 1,444 | `make check-hold-buffers` |
| Manufacturability rules | as for 1.1 | held | `make check-rules` |
| Floorplan: end macros, bands, ingress quarters, pin sides | as planned | held | `make check-floorplan` |
| Rates, 10 slots | at most 4,200 cycles per chunk | 4,097, 4,099, 4,099 | sign-off bench |
| Coverage, mutants, faults | 90%, 26 of 30 and 14 of 20, each | 99.8% and 99.8%, 28 of 30 and 18 of 20, 4 of 4 | sign-off coverage, mutants, faults |
| Scan shift through all nine chains | every chain | 9 of 9 | `make check-scan-shift` |
| Placed cells | about 50,000 | 49,833 (42,674 synthesized) | sign-off placement, size |
| DRC, LVS, router violations | none beyond stock | 0, pass, 0 | sign-off drc, lvs, routing |

## Status

Closed: specification and interface, RTL at full size, testbench with
twelve runs, constraints of both modes, a fixed outline, layout to GDS
with the manufacturability rules held, hand-off views checked against the
layout and committed, integration notes, the release 1.0 and 1.1
sign-offs, and release 1.2: `CTRL.STOP` as a functional ECO of twelve
gates on the final 1.1 layout, reviewed (`doc/design_review.rst`,
section 3), proved, tested at the ports on the patched RTL and the ECO
netlist, and signed off with its goals and the four goals of 1.1 met, and
release 2.0: the 1.3 GHz grade, planned, reviewed (`doc/design_review.rst`,
section 4), built by the same flow and signed off with its four goals
met, its abstract equal to release 1.0's, and release 3.0: the ten-slot
derivative, planned, reviewed (`doc/design_review.rst`, section 5), built
by the same flow in its own outline and signed off with its five goals
met and at most 708 SRAM-input hold buffers. The RTL of `rtl/` is frozen
at commit `fcf0929`, and its change for 1.2 is
`eco/sweep_stop/rtl.patch`.

Open: the known limitations of `doc/release.rst`, sections 5.3, 6.4,
7.4 and 8.4.
Hold at FF has 21.0 ps of slack against its goal of 20 ps, the IR drop is
an estimate on assumed feeds and SRAM power, and sign-off's DRC deck reads
a sample of the die at each run. ASAP7 has one set of RC rules, so the
slow and the fast corner share their wire parasitics, as sign-off notes.
The sign-off command runs at most twelve bench runs, which are those of
1.1, so the six stop runs are judged by the project's own targets, and
its mutants are drawn against the twelve old runs. The buffers on the SRAM
write-data inputs remain the largest class of hold buffers (708 in 1.1
and 1.2, 922 in the grade), and scan flops are RVT where the plan has LVT
flops. The grade keeps 1.0 ps of hold slack and 14 ps of setup slack over
its goals, and its power estimate is 2.6 mW under its goal. The
derivative keeps 0.8 ps of hold slack over its goal, its SRAM clock lead
trades hold buffers (667 of 708) against clock skew (67.1 of 80 ps), its
bench adds one test to the apb run of the 1.2 bench, and mutants 1 and 23
survive in its draw.

## Use

| Command | Result |
|---|---|
| `make ci` | landing checks, also run by `.ci/run` (the test command) |
| `make sim` | every bench run in both simulators, random-start and four-state runs |
| `make` | synthesis to GDS and hand-off views under `build/flow/` |
| `make views-copy` | the views rebuilt and copied to `views/` |
| `make check-abstract check-models` | the abstract and the timing models against the routed block |
| `make eco` | the layout through the ECO stage after detailed routing |
| `make paths` | the worst paths, hold buffers and scan connections of the signed-off build |
| `make check-hold-buffers` | the hold buffers of the final netlist against 3,500 (also run by `make signoff`) |
| `make margins` | parasitic estimates of each stage against sign-off's extraction, by endpoint class |
| `make signoff` | clean rebuild of the four layouts side by side, the four sign-off configurations in parallel and the project's own checks on each, ending with each verdict and each own-check result |
| `make check-targets-cases` | the own checks on their bad inputs (runs `make paths` first if needed) |
| `make stop` | the sweep-stop ECO: patched copy, its synthesis, the change on the final 1.1 layout, timing repair, GDS, views and pictures under `build/sweep_stop/` |
| `make stop-checks` | the own checks on the ECO layout, the 18 runs on the patched RTL and the ECO netlist, and the four-state run |
| `make stop-paths` | slack through the ECO's cells at SS and FF on sign-off's parasitics |
| `make formal` | the bank forwarding and sweep-stop proofs, each with its failing copy |
| `make grade` | the 1.3 GHz grade: patched copy at 0.769 ns, synthesis, layout, GDS, views and picture under `build/grade_1300/` |
| `make grade-checks` | the own checks on the grade's layout, the 18 runs at 0.769 ns on its RTL copy and on its netlist from three random starts, and the four-state run |
| `make grade-views-copy` | the grade's timing models and picture rebuilt and copied to `views/` and `doc/` |
| `make slots10` | the ten-slot derivative: patched copy, synthesis, layout, GDS, views and picture under `build/slots10/` |
| `make slots10-checks` | the own checks on the derivative's layout (with at most 708 SRAM-input hold buffers), the 18 runs on its RTL copy and on its netlist from three random starts, and the four-state run |
| `make slots10-views-copy` | the derivative's abstract, timing models and picture rebuilt and copied to `views/` and `doc/` |
| `make pin-table` | the pin tables of the block and the derivative in `doc/pins.rst` |

CI (`.ci/run`, which calls `make ci`) runs the sign-off command's lock,
design, bench, coverage and mutants checks on the block, lock, design and
bench on the sweep-stop copy, the flow through global placement with its
constraint checks, the own checks on their bad inputs, equivalence of the
placed netlist, early sign-off, the floorplan check, the same flow,
early sign-off and equivalence for the 1.3 GHz grade and for the ten-slot
derivative, both proofs and the four-state run. It took 10 minutes 26
seconds on `613ebaf` from a fresh clone with an empty HOME (15 of 15
steps).

## Tools

The project needs the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, and OpenROAD with OpenSTA, Yosys, SymbiYosys,
Verilator, Icarus Verilog, KLayout and Python 3.

## Documents

`doc/spec.rst` is the specification, `doc/interface.rst` the port and
register behaviour, `doc/floorplan.rst` the floorplan, constraints and
layout targets, `doc/integration.rst` the notes for chip integration,
`doc/release.rst` the release note, and
`doc/design_review.rst` the review of the plan. Runs that decided
something are recorded in `runs/`.
