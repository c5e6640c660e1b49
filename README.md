# XRE die-failure rebuild engine

XRE rebuilds the chunks of a failed flash die in a 16-channel SSD
controller. It walks every stripe that touches the dead die, reads the 31
surviving members through four 64-bit ingress ports, XORs them into eight
256 x 128 SRAM accumulator slots, drains each rebuilt 4 KiB chunk through a
CRC-32C check onto a 128-bit egress port and sends a relocation record to
the FTL. Host rebuilds are interleaved with the sweep. The block `xre` is
hardened on ASAP7 at 1.1 GHz with 11 SRAM macros.

![Placed xre](doc/xre_placed.png)

## Targets and results

The following table gives each target against its measured figure and the
run that gave it. Figures are from commit `HEAD` of this README's last
change unless a run names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 8 slots | at most 4,200 cycles per chunk | 4,097 | bench `workload` |
| Rate, 4 slots, dead die in group 0 | at most 4,200 | 4,099 | bench `four_first` |
| Rate, 4 slots, dead die in group 3, unequal latencies | at most 4,200 | 4,099 | bench `four_last` |
| Bench runs | 12 pass | 12 pass (Verilator and the simulator) | `make sim` |
| Placed setup slack, SS, func, ideal clocks | within 5% of 909 ps (-45 ps) | +44 ps | runs 03 |
| Placed cells | about 50,000 | 41,907 before the clock tree | runs 03, `runs/slot_count.rst` |
| Starting utilization | 50% | 50.0% at floorplan, 52.9% placed | runs 03 |
| SLVT share | at most 35% | 2.5% placed | runs 03 |
| Clock insertion delay, skew | 350 ps, 80 ps | not built yet | |
| Static IR drop | 2% per rail | not analysed yet | |
| Manufacturability rules | zero on each count | not routed yet | |

## Status

Closed: specification, interface and review documents; RTL of every unit
at full size; testbench with twelve runs; constraints for both modes;
layout through detailed placement with scan stitched; equivalence of the
placed netlist with the RTL; crossings and structure checks on the placed
netlist.

Open: clock tree, routing, GDS and the whole sign-off run; coverage and
mutant figures; insertion delay, IR drop and rules report. The block is not
signed off. Open sign-off items stand in `signoff/pending`.

## Use

| Command | Result |
|---|---|
| `make ci` | landing checks (also run by `.ci/run`) |
| `make sim` | every bench run in both simulators, random start and four-state runs |
| `make place` | synthesis to detailed placement under `build/flow/` |
| `make signoff` | the whole build and the sign-off run |

The test command is `make ci`.

## Tools

The project needs the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, and OpenROAD, Yosys, SymbiYosys, Verilator and
KLayout.

## Documents

`doc/spec.rst` is the specification, `doc/interface.rst` the port and
register behaviour, `doc/floorplan.rst` the floorplan, constraints and
layout targets, and `doc/design_review.rst` the review of the plan. Runs
that decided something are recorded in `runs/`.
