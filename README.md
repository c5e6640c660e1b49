# XRE die-failure rebuild engine

XRE rebuilds the chunks of a failed flash die in a 16-channel SSD
controller. It walks every stripe that touches the dead die, reads the 31
surviving members through four 64-bit ingress ports, XORs them into eight
256 x 128 SRAM accumulator slots, drains each rebuilt 4 KiB chunk through a
CRC-32C check onto a 128-bit egress port and sends a relocation record to
the FTL. Host rebuilds are interleaved with the sweep. The block `xre` is
hardened on ASAP7 at 1.1 GHz with 11 SRAM macros, and a derivative with ten
accumulator slots and 13 SRAMs (`xre_slots10`) is built from the same RTL.
The current releases are 1.5 of the block (`xre_rel15`) and 3.1 of the
derivative (`xre_slots10_rel31`). They mend four faults seen at the ports
of the earlier releases (the watchdog, `STATUS.IDLE`, the interrupts after
power-up and the `CTRL` write), and each is laid out anew in the outline,
pins and abstract of its product.

![Release 1.5: the routed block][layout]

[layout]: doc/xre_rel15_routed.png

The picture is the routed block of release 1.5: the SRAMs, the clock
trunks on M6 and M7 and the 44 spare-cell islands. The release note
explains it, and gives the pictures of the earlier releases.

## Targets and results

Every figure below is of release 1.5 at commit `13428f3` or of release
3.1 at commit `e3a0dfb` (which builds the same block), and the last
column names the run that made it. Runs 79 and 88 are the sign-offs with
`--record` of the block's and the derivative's layouts as `make` builds
them at those commits, runs 81 and 87 the own checks on them, and run 80
CI from a fresh clone with an empty HOME (15 of 15 steps). Run 88 failed
only its rebuilt check, because the committed timing models were then
those of the derivative's earlier layout; they are renewed at
`e3a0dfb`. Run 89, the release run (`make signoff
SIGNOFF_ARGS=--release` on a fresh clone of `e3a0dfb`), rebuilt both
layouts, gave SIGNOFF PASS for both at the release bars with these
figures, and passed both sets of own checks, so make ended with status
0; its lock check did not apply there, and passed when run alone on the
same files (run 90). Run 91 is CI on a fresh clone of `e3a0dfb` with an
empty HOME (15 of 15 steps). The release note gives the figures in section
11.3, and those of the earlier releases in sections 6.3 to 10.3.

| Target | Limit | Block 1.5 | Derivative 3.1 | From |
|---|---|---|---|---|
| clk setup, SS 0.63 V 100 C, 909 ps, 5% OCV, 27 ps uncertainty | slack >= 100 ps (block), >= 50 ps (derivative) | +129.3 ps | +110.5 ps | runs 79, 88 |
| Hold at FF, 8 ps uncertainty | slack >= 20 ps | +20.8 ps | +20.1 ps | runs 79, 88 |
| Cell area, taps and fill aside | at most 7,500 um2 (block), 9,200 um2 (derivative) | 7,490.4 um2 | 8,425.1 um2 | runs 79, 88 |
| Power on the workload, TT | at most 66.3 mW (block), 80 mW (derivative) | 65.75 mW (estimate) | 70.72 mW (estimate) | runs 79, 88 |
| Static IR drop, per rail | at most 2% | 1.48% VDD, 1.30% VSS (estimate) | 1.02% VDD, 1.42% VSS (estimate) | runs 79, 88 |
| Rate, cycles per chunk (8 slots; 4 slots, dead die first and last) | at most 4,200 | 4,097; 4,099; 4,099 | 4,097; 4,099; 4,099 | runs 79, 88 |
| pclk 200 MHz, modes func and shift, port budgets | as specified | met | met | runs 79, 88 |
| Equivalence, DRC, LVS | proved, none beyond stock, pass | pass, pass, pass | pass, pass, pass | runs 79, 88 |
| Bench, gate-level runs, planted faults | every run and fault | 16 of 16, 24 of 24, 11 of 11 | 16 of 16, 24 of 24, 8 of 8 | runs 79, 88 |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | pass (28 of 30, 17 of 20) | pass (27 of 30, 17 of 20) | runs 79, 88 |
| Synthesized and placed cells | about 50,000 (an estimate) | 37,339 synthesized, 44,371 placed | 42,617 synthesized, 49,663 placed | runs 79 and 81, 88 and 87 |
| Stop, STOPPED and mend runs on the RTL copy and on the netlist from three random starts | every run | 11 of 11, 33 of 33 | 10 of 10, 30 of 30 | runs 81, 87 |
| Clock insertion delay and skew | 350 ps, 80 ps | 253.3 ps, 79.8 ps at SS (derated) | 253.9 ps, 61.0 ps at SS (derated) | runs 81, 87 |
| Manufacturability rules and padding | zero, every listed instance | 0 segments out of place, every listed instance padded | 0 segments out of place, every listed instance padded | runs 81, 87 |
| Abstract and timing models | equal to the product's abstract, within 20 ps per port | equal to `views/xre.lef`, pass | equal to `views/xre_slots10.lef`, pass | runs 81, 87 |
| Scan shift through all nine chains, four-state run | every chain, no unknown control output | 9 of 9 chains, pass | 9 of 9 chains, pass | runs 81, 87 |
| Hold buffers on SRAM inputs | at most 708 | 493 | 462 | runs 81, 87 |
| Spare pool: every port, CRC and row point within reach of an island | every point | pass, 44 islands of 19 cells, none used | no spare cells | run 81 |

The IR drop, the power and the SRAM timing rest on the SRAMs'
typical-only views and the assumed macro power, so they are estimates.

## Releases

The releases are given in the following table. The verdicts are those of
`make signoff SIGNOFF_ARGS=--release` on a fresh clone of each commit.
The release note describes release 1.0 in sections 1 to 4 and releases
1.1 to 1.5 and 3.1 in sections 5 to 11. From releases 1.5 and 3.1 on,
`make`, `make signoff` and CI build only the two current products; the
makefiles, configurations and patches of the earlier releases and of
their ECOs stay in the tree (`tools/*.mk`, `signoff/*.toml`, `eco/`) and
run at the commit of their release in this table.

| Release | Commit | What it is | Sign-off verdict | Record |
|---|---|---|---|---|
| 1.0 | `74d6ddb` | the block `xre`, eight slots and 11 SRAMs at 1.1 GHz | SIGNOFF PASS, 31 checks (run 18) | `runs/09_release_closure.rst` |
| 1.1 | `87ad3e3` | the RTL, outline, pins and abstract of 1.0 laid out again, with the hold buffers cut at their cause | SIGNOFF PASS, 31 checks (run 29) | `runs/10_release_1_1.rst` |
| 1.2 | `2fcb987` | `CTRL.STOP` as a functional ECO of twelve gates on the final 1.1 layout (`xre_sweep_stop`) | SIGNOFF PASS for `xre` and `xre_sweep_stop` (run 34) | `runs/11_release_1_2.rst` |
| 2.0 | `94aa5ad` | the 1.3 GHz grade `xre_1300`, in the outline, pins and abstract of 1.0 | SIGNOFF PASS for its three configurations (run 38) | `runs/12_release_2_0.rst` |
| 3.0 | `aedad59` | the ten-slot derivative `xre_slots10`, with 13 SRAMs in its own outline | SIGNOFF PASS for its four configurations (run 44) | `runs/13_release_3_0.rst` |
| 1.3 | `4a78d1d` | the release 1.2 function built again with 43 islands of spare cells (`xre_spares`), in the outline, pins and abstract of 1.0 | SIGNOFF PASS for its five configurations (run 53) | `runs/14_release_1_3.rst` |
| 1.4 | `2994b5b` | `STATUS.STOPPED` as a metal-only ECO through 16 spare cells on the routed 1.3 layout (`xre_stop_status`), reusing every base-layer mask of 1.3 | SIGNOFF PASS for its six configurations (run 61) | `runs/15_release_1_4.rst` |
| 1.5 and 3.1 | `13428f3` | the four port mends: the block with the 1.4 function (`xre_rel15`) and the derivative with the 3.0 function (`xre_slots10_rel31`), each laid out anew in the outline, pins and abstract of its product; the derivative's own checks fail on 1,188 hold buffers on SRAM inputs | SIGNOFF PASS for `xre_rel15` and `xre_slots10_rel31`, 31 checks each (run 82, on a fresh clone of `5438b0a`, whose code equals `13428f3`'s) | `runs/16_release_1_5.rst` |
| 3.1 | `e3a0dfb` | the derivative of `13428f3` laid out again with its SRAM clock buffers stepped through slower cells, so that its SRAM inputs take 462 hold buffers; same function, pins and abstract, new timing models; the block's layout unchanged | SIGNOFF PASS for `xre_rel15` and `xre_slots10_rel31`, 30 checks each, own checks PASS for both (run 89; lock check alone, run 90) | `runs/17_derivative_sram_hold.rst` |

Every release up to 1.4 and 3.0 carries the first three faults that 1.5
and 3.1 mend, and releases 1.2, 3.0, 1.3 and 1.4 the fourth (release
note, section 11.1).

Closed: the specification and interface, the RTL at full size (frozen at
commit `fcf0929`, with the patches in `eco/` and `fixes/` as the changes
of 1.2, 1.4 and 1.5), the testbench, the constraints of both modes, the
outlines, the layout to GDS with the manufacturability rules held, the
hand-off views checked against the layout and committed, the integration
notes, and releases 1.0 to 1.4 and 3.0. Releases 1.5 and 3.1 are signed
off with their goals met (runs 79 and 88), and their own checks pass
every item (runs 81 and 87, and the release run 89).
Releases 1.2 to 1.5 were reviewed (the design review, sections 3 to 8).

## Open

The main open items follow, and the full lists are the known limitations
of the release note, sections 5.3, 6.4, 7.4, 8.4, 9.5, 10.5 and 11.4.

- A member that the flash returns later than the latency of the
  `WATCHDOG` bound fails its stripe and can fail the healthy stripes
  queued behind it on its port (design review, section 8, H1). Holds by
  the engine itself no longer fail any stripe.
- The derivative's hold slack is +20.1 ps, 0.1 ps over its goal, and
  its tree stage reads a derated skew of 77.5 ps against 80 ps on its
  estimates.
- The block is 9.6 um2 under its area goal, 0.8 ps over its hold goal
  and 0.55 mW under its power goal, and its derated clock skew at SS is
  79.8 ps against 80 ps, so a later change on it has little room.
- After a `pclk` reset alone, `CLK_RESET` is set too, and a `clk`
  register access made just after it ends with `apb_pslverr`
  (interface description, section 2, gives the edges).
- The mend runs leave some variants of their cases unrun (release note,
  section 11.4). The sign-off command runs at most twelve bench runs,
  which are those of 1.1, so the stop and mend runs are judged by the
  project's own targets and by the planted faults. Sign-off's DRC deck
  reads a sample of the die at each run, and the slow and fast corners
  share their wire parasitics, because ASAP7 has one set of RC rules.
- Mutants 11, 22, 91, 96 and 105 of the block and 12, 23, 25, 91, 96 and 104 of the derivative survive. Scan flops are RVT where the plan has LVT flops.

## Use

| Command | Result |
|---|---|
| `make ci` | landing checks in 15 steps, also run by `.ci/run` (the test command), as listed in the release note, section 11.2 |
| `make` | the patched copies, synthesis, layout to GDS, hand-off views and pictures of both products under `build/rel15/` and `build/rel31/` |
| `make rel15`, `make rel31` | one product |
| `make rel15-checks`, `make rel31-checks` | the own checks on one product's layout: rules, floorplan, clock tree, scan shift, utilization, abstract, models, hold buffers, the spare pool (block), and the stop and mend runs on the RTL copy and on the netlist from three random starts, and the four-state run |
| `make signoff` | clean rebuild of both layouts side by side, the two sign-off configurations one at a time on eight cores beside the own checks of one layout at a time, ending with each verdict and each own-check result |
| `make rel15-views-copy rel31-views-copy` | the views rebuilt and the timing models and pictures copied to `views/` and `doc/` |
| `make formal` | the bank forwarding, sweep-stop and CTRL write proofs, each with its failing copy |

## Tools and documents

The project needs the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, and OpenROAD with OpenSTA, Yosys, SymbiYosys,
Verilator, Icarus Verilog, KLayout and Python 3. Everything that names
those four tools or holds their commands stands in `tools/`.

`doc/spec.rst` is the specification, `doc/interface.rst` the port and
register behaviour, `doc/floorplan.rst` the floorplan, constraints and
layout targets, `doc/integration.rst` the notes for chip integration
(releases 1.5 and 3.1 in section 15), `doc/release.rst` the release note,
and `doc/design_review.rst` the review of the plan and of each change. Runs that decided
something are recorded in `runs/`.
