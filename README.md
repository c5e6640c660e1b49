# XRE die-failure rebuild engine

XRE rebuilds the chunks of a failed flash die in a 16-channel SSD
controller. It walks every stripe that touches the dead die, reads the 31
surviving members through four 64-bit ingress ports, XORs them into eight
256 x 128 SRAM accumulator slots, drains each rebuilt 4 KiB chunk through a
CRC-32C check onto a 128-bit egress port and sends a relocation record to
the FTL. Host rebuilds are interleaved with the sweep. The block `xre` is
hardened on ASAP7 at 1.1 GHz with 11 SRAM macros and 46,116 placed cells.

![Routed xre](doc/xre_routed.png)

The picture is generated: `make image` draws it from the GDS with
`scripts/gds_picture.py`, and `doc/xre_routed.png` is a copy.

## Targets and results

The block is signed off: `make signoff` from a clean checkout of commit
`5d9c205` rebuilt it from synthesis to GDS and views and gave
SIGNOFF PASS with 30 checks, and the project's own checks passed after it (run 09 in
`runs/README.rst`, repeated from a fresh clone in
`runs/07_clean_checkout_signoff.rst`). Every figure below comes from that build unless the
last column names another run.

| Target | Limit | Measured | From |
|---|---|---|---|
| clk setup, SS 0.63 V 100 C, 909 ps, 5% OCV, 27 ps uncertainty | slack >= 0 | +82.6 ps (func), +6.37 ns (shift) | sign-off slack |
| Hold at FF (and SS, TT), 8 ps uncertainty | slack >= 0 | +10.3 ps FF, +25.4 ps SS | sign-off slack |
| pclk 200 MHz, 3% setup uncertainty | slack >= 0 | met in both modes | sign-off slack |
| Modes func and shift (shift at 100 MHz) | both timed | both pass at SS, TT, FF | sign-off slack |
| Port budgets (ingress 365, host 455, command 410, egress 410, map 500 ps, APB 2.5 ns) | as specified | constrained and met | sign-off sdc, slack |
| Clock insertion delay, every flop and all 11 SRAM clock pins | at most 350 ps | 244.2 ps SS, 149.6 ps FF (latest, derated) | `make check-clock-tree` |
| Clock skew | at most 80 ps | 54.5 ps SS derated, 21.5 ps nominal; sign-off 22.8 ps | `make check-clock-tree`, sign-off clocks |
| SLVT share | at most 35% of cells | 1.1% | `make check-utilization` |
| Outline and starting utilization | 3:2 at 50% | 236.68 x 157.68 um core (1.501), 50.0% | `make check-utilization` |
| Pin sides | as specified | held | `make check-floorplan` |
| Signal layers M1 to M7, power on M8 and M9 | as specified | held | sign-off routing |
| Static IR drop, per rail | at most 2% | 1.40% VDD, 1.80% VSS (estimate, typical SRAM power) | sign-off ir |
| Reserved M7 tracks | zero block segments | 0 segments on the 933 reserved tracks | `make check-rules` |
| Clock trunk below M6 outside pin access | zero | 0 | `make check-rules` |
| Padding on clock gates and cells with six or more signal pins | every listed instance | 7,901 of 7,901 | `make check-rules` |
| Sustained rate, 8 slots | at most 4,200 cycles per chunk | 4,097 | bench `workload` |
| Rate, 4 active slots, dead die in the first group | at most 4,200 | 4,099 | bench `four_first` |
| Rate, 4 active slots, dead die in the last group, unequal latencies | at most 4,200 | 4,099 | bench `four_last` |
| Coverage, lines and branches | at least 90% | 100% and 100% | sign-off coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| Planted design faults | each caught | 2 of 2 | sign-off faults |
| Placed cells | about 50,000 | 46,116 | sign-off placement |
| DRC, LVS, router violations | none beyond stock | 0, pass, 0 | sign-off drc, lvs, routing |
| Scan shift through all nine chains | every chain | 9 of 9 | `make check-scan-shift` |

The IR drop and the SRAM timing rest on the SRAMs' typical-only views and
the assumed macro power, so they are estimates. Placed cells stay 3,900
short of the planned 50,000 at the planned 8 slots (`runs/slot_count.rst`).

## Status

Closed: specification and interface, RTL at full size, testbench with
twelve runs, constraints of both modes, layout to GDS with the
manufacturability rules held, hand-off views, and a whole sign-off that
passes. The RTL is frozen at commit `fcf0929`; a later RTL change needs a
reason from a report, a review or a failing test.

`signoff/pending` is empty: the locked limits now plan 50,000 cells, as
the requirements do.

Open weaknesses are listed in `runs/06_first_signoff.rst` and the run
records: hold at FF has 10.3 ps of margin, and the VSS drop leaves 0.2% of
the 2% limit for the top level.

## Use

| Command | Result |
|---|---|
| `make ci` | landing checks, also run by `.ci/run` (the test command) |
| `make sim` | every bench run in both simulators, random-start and four-state runs |
| `make` | synthesis to GDS and hand-off views under `build/flow/` |
| `make signoff` | clean rebuild, the whole sign-off and the project's own checks |
| `make check-targets-cases` | the own checks on their bad inputs |

## Tools

The project needs the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, and OpenROAD, Yosys, SymbiYosys, Verilator, Icarus
Verilog and KLayout.

## Documents

`doc/spec.rst` is the specification, `doc/interface.rst` the port and
register behaviour, `doc/floorplan.rst` the floorplan, constraints and
layout targets, `doc/integration.rst` the notes for chip integration, and
`doc/design_review.rst` the review of the plan. Runs that decided
something are recorded in `runs/`.
