# XRE die-failure rebuild engine

XRE rebuilds the chunks of a failed flash die in a 16-channel SSD
controller. It walks every stripe that touches the dead die, reads the 31
surviving members through four 64-bit ingress ports, XORs them into eight
256 x 128 SRAM accumulator slots, drains each rebuilt 4 KiB chunk through a
CRC-32C check onto a 128-bit egress port and sends a relocation record to
the FTL. Host rebuilds are interleaved with the sweep. The block `xre` is
hardened on ASAP7 at 1.1 GHz with 11 SRAM macros. The same flow also
builds a 1.3 GHz grade of the block, a derivative with ten accumulator
slots (`xre_slots10`) and the spare-cell revision of release 1.3
(`xre_spares`), whose 43 islands of spare cells let the next fix be made
in metal only.

![Routed layout of release 1.3][layout]

[layout]: doc/xre_spares_routed.png

The picture shows the routed revision of release 1.3, with the SRAMs in
yellow, the clock trunk nets on M6 and M7 in green and the spare-cell
islands in magenta. `doc/release.rst` explains it in section 9.1, and the
pictures of the earlier releases in sections 2, 6, 7.1 and 8.1.

## Targets and results

Every figure below is of release 1.3, and the last column names the run
that made it. Run 50 is the whole sign-off with `--record` of the build
of run 48, which gave SIGNOFF PASS with 30 checks, and run 49 holds the
project's own checks on that layout (`make spares-checks`). Run 51 is the
metal-only trial on it. `doc/release.rst` gives the figures of releases
1.2, 2.0, 3.0 and 1.3 in sections 6.3, 7.3, 8.3 and 9.3.

| Target | Limit | Measured | From |
|---|---|---|---|
| clk setup, SS 0.63 V 100 C, 909 ps, 5% OCV, 27 ps uncertainty | slack >= 100 ps (goal) | +149.5 ps (func), +6.27 ns (shift) | run 50, sign-off slack, goals |
| Hold at FF (and SS, TT), 8 ps uncertainty | slack >= 20 ps (goal) | +20.2 ps FF, +40.3 ps SS, +29.9 ps TT | run 50, sign-off slack, goals |
| Cell area, taps and fill aside | at most 7,500 um2 (goal) | 7,481.0 um2 | run 50, sign-off goals |
| Power on the workload, TT | at most 66.3 mW (goal) | 65.83 mW (estimate, typical SRAM power) | run 50, sign-off power, goals |
| Die, 3:2 outline at 50% starting utilization | at most 38,300 um2 (goal) | 38,176.5 um2, core 236.682 x 157.680 um (1.501), 50.1% | run 50 (sign-off goals), run 49 (`make check-utilization`) |
| pclk 200 MHz, 3% setup uncertainty | slack >= 0 | met in both modes | run 50, sign-off slack |
| Modes func and shift (shift at 100 MHz) | both timed | both pass at SS, TT, FF | run 50, sign-off slack |
| Port budgets (ingress 365, host 455, command 410, egress 410, map 500 ps, APB 2.5 ns) | as specified | constrained and met | run 50, sign-off sdc, slack |
| Clock insertion delay, every flop and all 11 SRAM clock pins | at most 350 ps | 243.4 ps SS, 149.2 ps FF (latest, derated) | run 49, `make check-clock-tree` |
| Clock skew | at most 80 ps | 51.4 ps SS derated, 18.9 ps nominal, sign-off 20.4 ps | run 49 (`make check-clock-tree`), run 50 (sign-off clocks) |
| SLVT share | at most 35% of cells | 1.8% of 44,182 | run 49, `make check-utilization` |
| Pin sides, pins and outline | as release 1.0 | abstract equal to `views/xre.lef`, 735 signal and 2 supply pins, 933 openings | run 49 (`make check-abstract`), run 50 (sign-off rebuilt) |
| Abstract true of the layout, reserved M7 tracks open | every track, pin and shape | 933 of 933 open, 737 of 737 pins | run 49, `make check-abstract` |
| Signal layers M1 to M7, power on M8 and M9 | as specified | signals on M2 to M7 | run 50, sign-off routing |
| Static IR drop, per rail | at most 2% | 1.78% VDD, 1.61% VSS (estimate, typical SRAM power) | run 50, sign-off ir |
| Reserved M7 tracks | zero block segments | 0 segments on the 933 reserved tracks | run 49, `make check-rules` |
| Clock trunk below M6 outside pin access | zero | 0 | run 49, `make check-rules` |
| Padding on clock gates and cells with six or more signal pins | every listed instance | 7,804 of 7,804 | run 49, `make check-rules` |
| Clock trunks beside reserved M7 tracks (the block's own rule) | zero | 0 | run 49, `make check-rules` |
| Timing models against the flat block | within 20 ps per port | within 14.6 ps SS, 7.0 ps FF | run 49, `make check-models` |
| Rates, 8 slots, and 4 active slots with the dead die first and last | at most 4,200 cycles per chunk | 4,097, 4,099, 4,099 | run 50, sign-off bench |
| Coverage, mutants (all, control), planted faults | 90%, 26 of 30 and 14 of 20, each | 100% and 100%, 29 of 30 and 19 of 20, 4 of 4 | run 50, sign-off coverage, mutants, faults |
| Stop runs on the RTL copy and the netlist, four-state run | every run | 18 of 18, 54 of 54 from 3 random starts, pass | run 49, `make spares-checks` |
| Scan shift through all nine chains | every chain | 9 of 9, 10,857 scan flops | run 49, `make check-scan-shift` |
| Hold buffers, all and on SRAM inputs | at most 3,500 and 708 | 1,382 and 672 | run 50, `make check-hold-buffers` |
| Placed cells | about 50,000 (an estimate) | 44,182 (37,302 synthesized) | run 50, sign-off placement, size |
| DRC, LVS, router violations | none beyond stock | 0, pass, 0 | run 50, sign-off drc, lvs, routing |
| Spare islands | 19 cells each | 43 islands, 817 cells, 100.94 um2, 7 with a pclk flop | run 49, `make check-spares` |
| Row points within 30 um of an island | every point | worst 29.13 um | run 49, `make check-spares` |
| Port and CRC registers within 20 um of an island | every register | worst 19.28 um (590 port), 16.55 um (32 CRC) | run 49, `make check-spares` |
| Registers within the bound of a spare flop of their clock | 30 um, 20 um for port and CRC | clk 28.00 um, clk port and CRC 19.28 um, pclk 28.21 um | run 49, `make check-spares` |
| Ties, chains and clocks of the spares | every input tied, flops on scan_en, chains and ungated leaves | 1,462 inputs tied, 645 outputs open, 79 clk and 7 pclk flops | run 49, `make check-spares` |
| Identity of the spares | as created, fixed | 817 of 817 | run 49, `make check-spares` |
| Metal-only trial: base layers, clock tree, pins, outline, M5 to M9 | 0 changes | 0 changes, 10 nets rerouted on M2 to M4, slack as before | run 51, sign-off frozen, slack |

The IR drop, the power and the SRAM timing rest on the SRAMs'
typical-only views and the assumed macro power, so they are estimates.

## Releases

The releases are given in the following table. The verdicts are those of
`make signoff SIGNOFF_ARGS=--release` on a fresh clone of each commit.
The release note, `doc/release.rst`, describes release 1.0 in sections 1
to 4 and releases 1.1 to 1.3 in sections 5 to 9.

| Release | Commit | What it is | Sign-off verdict | Record |
|---|---|---|---|---|
| 1.0 | `74d6ddb` | the block `xre`, eight slots and 11 SRAMs at 1.1 GHz | SIGNOFF PASS, 31 checks (run 18) | `runs/09_release_closure.rst` |
| 1.1 | `87ad3e3` | the RTL, outline, pins and abstract of 1.0 laid out again, with the hold buffers cut at their cause | SIGNOFF PASS, 31 checks (run 29) | `runs/10_release_1_1.rst` |
| 1.2 | `2fcb987` | `CTRL.STOP` as a functional ECO of twelve gates on the final 1.1 layout (`xre_sweep_stop`) | SIGNOFF PASS for `xre` and `xre_sweep_stop` (run 34) | `runs/11_release_1_2.rst` |
| 2.0 | `94aa5ad` | the 1.3 GHz grade `xre_1300`, in the outline, pins and abstract of 1.0 | SIGNOFF PASS for its three configurations (run 38) | `runs/12_release_2_0.rst` |
| 3.0 | `aedad59` | the ten-slot derivative `xre_slots10`, with 13 SRAMs in its own outline | SIGNOFF PASS for its four configurations (run 44) | `runs/13_release_3_0.rst` |
| 1.3 | `4a78d1d` | the release 1.2 function built again with 43 islands of spare cells (`xre_spares`), in the outline, pins and abstract of 1.0 | SIGNOFF PASS for its five configurations (run 53) | `runs/14_release_1_3.rst` |

Closed: the specification and interface, the RTL at full size (frozen at
commit `fcf0929`, with `eco/sweep_stop/rtl.patch` as its change for 1.2),
the testbench with twelve runs, the constraints of both modes, a fixed
outline, the layout to GDS with the manufacturability rules held, the
hand-off views checked against the layout and committed, the integration
notes, and releases 1.0 to 3.0 and 1.3. Releases 1.2, 2.0, 3.0 and 1.3 were
reviewed (`doc/design_review.rst`, sections 3 to 6), and each release
from 1.1 on was signed off with its goals met.

## Open

The main open items follow, and the full lists are the known limitations
of `doc/release.rst`, sections 5.3, 6.4, 7.4, 8.4 and 9.5.

- Hold at FF is thin. Release 1.3 keeps 0.17 ps over its goal of 20 ps
  (run 50), on an ingress port path that sign-off reads 0.8 ps worse than
  the flow's extraction. Release 1.2 keeps 1.0 ps (run 34), the grade
  1.0 ps and the derivative 0.8 ps over theirs (runs 37 and 43).
- The spare pool does not serve a change of the CRC-32C update itself, a
  new clock-domain crossing, or a fix on the worst port, CRC or other end
  that keeps +100 ps of setup. Islands behind an SRAM are out of reach
  below M5, and the metal-only stage puts only inverter pairs, with no
  new V4 (`doc/release.rst`, section 9.5).
- The IR drop is an estimate on assumed feeds and SRAM power, and release
  1.3 leaves 0.22% of the 2% limit to the top level. Sign-off's DRC deck
  reads a sample of the die at each run, and the slow and fast corners
  share their wire parasitics, because ASAP7 has one set of RC rules.
- The sign-off command runs at most twelve bench runs, which are those of
  1.1, so the six stop runs are judged by the project's own targets. The
  derivative's bench adds one test to the apb run, and mutants 1 and 23
  survive in its draw.
- The buffers on the SRAM write-data inputs remain the largest class of
  hold buffers (708 in 1.1 and 1.2, 672 in 1.3, 922 in the grade).
- Scan flops are RVT where the plan has LVT flops.

## Use

| Command | Result |
|---|---|
| `make ci` | landing checks in 19 steps, also run by `.ci/run` (the test command), as listed in `doc/release.rst`, sections 8.2 and 9.2 (Changes) |
| `make sim` | every bench run in both simulators, random-start and four-state runs |
| `make` | synthesis to GDS and hand-off views of the block under `build/flow/` |
| `make views-copy` | the views rebuilt and copied to `views/` |
| `make check-abstract check-models` | the abstract and the timing models against the routed block |
| `make eco` | the layout through the ECO stage after detailed routing |
| `make paths` | the worst paths, hold buffers and scan connections of the signed-off build |
| `make margins` | parasitic estimates of each stage against sign-off's extraction, by endpoint class |
| `make signoff` | clean rebuild of the five layouts side by side, the five sign-off configurations (four side by side, then the revision's beside the own checks) and the project's own checks on each, ending with each verdict and each own-check result |
| `make check-targets-cases` | the own checks on their bad inputs (runs `make paths` first if needed) |
| `make formal` | the bank forwarding and sweep-stop proofs, each with its failing copy |
| `make pin-table` | the pin tables of the block and the derivative in `doc/pins.rst` |
| `make stop`, `make grade`, `make slots10`, `make spares` | the ECO, the grade, the derivative and the spare-cell revision, with the targets of `doc/release.rst`, sections 6.2, 7.2, 8.2 and 9.2 |
| `make spares-checks` | the own checks on the revision's layout, the pool check among them, with its bench runs |
| `make spares-trial` | the metal-only trial of two inverter pairs on the revision's final layout, with its partial sign-off |

## Tools and documents

The project needs the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, and OpenROAD with OpenSTA, Yosys, SymbiYosys,
Verilator, Icarus Verilog, KLayout and Python 3. Everything that names
those four tools or holds their commands stands in `tools/`.

`doc/spec.rst` is the specification, `doc/interface.rst` the port and
register behaviour, `doc/floorplan.rst` the floorplan, constraints and
layout targets, `doc/integration.rst` the notes for chip integration and
for the next fix on release 1.3, `doc/release.rst` the release note, and
`doc/design_review.rst` the review of the plan. Runs that decided
something are recorded in `runs/`.
