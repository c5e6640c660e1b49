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
(`xre_spares`). The current release, 1.4 (`xre_stop_status`), adds
`STATUS.STOPPED` to release 1.3 as a metal-only ECO through its spare
cells.

![Release 1.4: the used spares and the new wiring][layout]

[layout]: doc/xre_stop_status_eco.png

The picture is a close-up of release 1.4: the used spares and the new
wiring on M2 to M4. The release note explains it in section 10.1, and the
pictures of the earlier releases in sections 2, 6, 7.1, 8.1 and 9.1.

## Targets and results

Every figure below is of release 1.4 at its release commit, `2994b5b`,
and the later commits change only documents and records. The last column
names the run that made each figure. The release run, run 61 (`make signoff SIGNOFF_ARGS=--release` on a fresh clone of `2994b5b`, 2 h 29 min), gave SIGNOFF PASS for `xre` (30 checks), `xre_sweep_stop` (32), `xre_1300` (31), `xre_slots10` (31), `xre_spares` (31) and `xre_stop_status` (32) at the release bars, and the own checks passed on all six layouts. Run 57 is the whole sign-off with
`--record` of the final layout, which gave SIGNOFF PASS with 31 checks,
and the own checks after it (`make status-checks`) passed every item. The
release note gives the figures of releases 1.2, 2.0, 3.0, 1.3 and 1.4 in
sections 6.3, 7.3, 8.3, 9.3 and 10.3.

| Target | Limit | Measured | From |
|---|---|---|---|
| clk setup, SS 0.63 V 100 C, 909 ps, 5% OCV, 27 ps uncertainty | slack >= 100 ps (goal) | +141.0 ps (func) | run 57 |
| Hold at FF, 8 ps uncertainty | slack >= 20 ps (goal) | +20.3 ps | run 57 |
| Cell area, taps and fill aside | at most 7,500 um2 (goal) | 7,481 um2 | run 57 |
| Power on the workload, TT | at most 66.3 mW (goal) | 65.83 mW (estimate, typical SRAM power) | run 57 |
| pclk 200 MHz, modes func and shift, port budgets | as specified | met | run 57 |
| Static IR drop, per rail | at most 2% | 1.78% VDD, 1.61% VSS (estimate), carried from 1.3 with the same grid and placement | run 57 |
| Base layers, clock tree, pins, outline, M5 to M9 of 1.3 | no change | 13 of 13 frozen items | run 57 |
| Equivalence, DRC, LVS | proved, none beyond stock, pass | pass, pass, pass | run 57 |
| Bench, gate-level runs, planted faults (4 of 1.2, 3 new) | every run and fault | 16 of 16, 24 of 24, 7 of 7 | run 57 |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | pass, pass | run 57 |
| Synthesized and placed cells | about 50,000 (an estimate) | 37,177 synthesized, 44,182 placed as in 1.3 | run 57 |
| Changed mask layers | M2 to M4 and V1 to V3 only | M2, V1, V2, M3, V3, M4 (6 of 42) | own checks after run 57 |
| Nets against the stage's plan | none outside the plan | 26 changed, 15 added, 0 removed, 0 outside | own checks after run 57 |
| Setup and hold through every new pin | 100 ps SS, 20 ps FF | +117.6 ps, +52.8 ps (worst of 21 new loads) | own checks after run 57 |
| Stop runs on the RTL copy and the netlist from three random starts | every run | 7 of 7, 21 of 21 | own checks after run 57 |
| Spare pool with the list of used spares | every used spare listed, the rest as in 1.3 | passes, 801 of 817 spares left | own checks after run 57 |
| Clock insertion delay and skew | 350 ps, 80 ps | 243.4 ps, 51.4 ps at SS | own checks after run 57 |
| Manufacturability rules and padding | zero, every listed instance | 0 segments out of place, every listed instance padded | own checks after run 57 |
| Abstract and timing models | equal to `views/xre.lef`, within 20 ps per port | equal, within 14.6 ps | own checks after run 57 |
| Scan shift through all nine chains, four-state run | every chain, no unknown control output | 9 of 9 chains, pass | own checks after run 57 |

The IR drop, the power and the SRAM timing rest on the SRAMs'
typical-only views and the assumed macro power, so they are estimates.

## Releases

The releases are given in the following table. The verdicts are those of
`make signoff SIGNOFF_ARGS=--release` on a fresh clone of each commit.
The release note describes release 1.0 in sections 1 to 4 and releases
1.1 to 1.4 in sections 5 to 10.

| Release | Commit | What it is | Sign-off verdict | Record |
|---|---|---|---|---|
| 1.0 | `74d6ddb` | the block `xre`, eight slots and 11 SRAMs at 1.1 GHz | SIGNOFF PASS, 31 checks (run 18) | `runs/09_release_closure.rst` |
| 1.1 | `87ad3e3` | the RTL, outline, pins and abstract of 1.0 laid out again, with the hold buffers cut at their cause | SIGNOFF PASS, 31 checks (run 29) | `runs/10_release_1_1.rst` |
| 1.2 | `2fcb987` | `CTRL.STOP` as a functional ECO of twelve gates on the final 1.1 layout (`xre_sweep_stop`) | SIGNOFF PASS for `xre` and `xre_sweep_stop` (run 34) | `runs/11_release_1_2.rst` |
| 2.0 | `94aa5ad` | the 1.3 GHz grade `xre_1300`, in the outline, pins and abstract of 1.0 | SIGNOFF PASS for its three configurations (run 38) | `runs/12_release_2_0.rst` |
| 3.0 | `aedad59` | the ten-slot derivative `xre_slots10`, with 13 SRAMs in its own outline | SIGNOFF PASS for its four configurations (run 44) | `runs/13_release_3_0.rst` |
| 1.3 | `4a78d1d` | the release 1.2 function built again with 43 islands of spare cells (`xre_spares`), in the outline, pins and abstract of 1.0 | SIGNOFF PASS for its five configurations (run 53) | `runs/14_release_1_3.rst` |
| 1.4 | `2994b5b` | `STATUS.STOPPED` as a metal-only ECO through 16 spare cells on the routed 1.3 layout (`xre_stop_status`), reusing every base-layer mask of 1.3 | SIGNOFF PASS for its six configurations (run 61) | `runs/15_release_1_4.rst` |

Closed: the specification and interface, the RTL at full size (frozen at
commit `fcf0929`, with the patches in `eco/` as the changes of 1.2 and
1.4), the testbench, the constraints of both modes, a fixed outline, the
layout to GDS with the manufacturability rules held, the hand-off views
checked against the layout and committed, the integration notes, and
releases 1.0 to 3.0 and 1.3. The ECO of release 1.4 is built and signed
off in run 57 and released in run 61. Releases 1.2 to 1.4 were reviewed (the design review,
sections 3 to 7), and each release from 1.1 to 1.4 was signed off with
its goals met.

## Open

The main open items follow, and the full lists are the known limitations
of the release note, sections 5.3, 6.4, 7.4, 8.4, 9.5 and 10.5.

- Hold at FF is thin. Release 1.4 keeps 0.3 ps over its goal of 20 ps
  in run 57, after four delay cells restored the 0.9 ps that the ECO's
  wiring took from every input port. Release 1.3 keeps
  0.17 ps (run 50), release 1.2 1.0 ps (run 34), the grade 1.0 ps and the
  derivative 0.8 ps over theirs (runs 37 and 43).
- The IR drop of release 1.3, 1.78% on VDD at the channel 0 mouth, is
  carried into 1.4 and leaves 0.22% of the 2% limit to the top level.
  Run 58 traced it to a clock buffer on an open rail stub, and a strap
  pair at the open channel row ends in the next base-layer revision
  would bring it to about 1.31% (an estimate, integration notes, section
  14.4). It rests on assumed feeds and SRAM power.
- The STOPPED bench infers the cycle of the last stripe's take, writes
  only 0x5 in that cycle, runs only `HOST_RATIO` 0, and leaves STOP or
  START in the cycle a sweep finishes and the resets during a `STATUS`
  read or a STOP write untested (release note, section 10.5).
- Mutant 104 survives and is likely equivalent, which is not proved.
  Mutants 21 and 91 survive as in 1.3.
- The spare pool keeps 801 of its 817 cells. It does not serve a change
  of the CRC-32C update itself, a new clock-domain crossing, or a fix on
  the worst port, CRC or other end that keeps +100 ps of setup, and a
  next fix should expect to close input-port hold again with delay cells
  (integration notes, section 14.3).
- The sign-off command runs at most twelve bench runs, which are those of
  1.1, so the stop runs are judged by the project's own targets.
  Sign-off's DRC deck reads a sample of the die at each run, and the slow
  and fast corners share their wire parasitics, because ASAP7 has one
  set of RC rules.
- The buffers on the SRAM write-data inputs remain the largest class of
  hold buffers (708 in 1.1 and 1.2, 672 in 1.3, 922 in the grade), and
  scan flops are RVT where the plan has LVT flops.

## Use

| Command | Result |
|---|---|
| `make ci` | landing checks in 21 steps, also run by `.ci/run` (the test command), as listed in the release note, sections 8.2, 9.2 and 10.2 |
| `make sim` | every bench run in both simulators, random-start and four-state runs |
| `make` | synthesis to GDS and hand-off views of the block under `build/flow/` |
| `make status` | release 1.4: the patched copy, its synthesis, the metal-only change on the final 1.3 layout, GDS, views and pictures under `build/stop_status/` |
| `make status-checks` | the own checks on the release 1.4 layout: rules, clock tree, scan shift, abstract, models, the pool check with the used list, the mask and net checks with their bad inputs, the new-path table, and the stop runs on the RTL copy and on the netlist from three random starts |
| `make signoff` | clean rebuild of the six layouts, the six sign-off configurations one at a time on eight cores beside the own checks of one layout at a time, as the measured memory allows, ending with each verdict and each own-check result (about 2.7 to 3.2 hours) |
| `make views-copy` | the views rebuilt and copied to `views/` |
| `make check-abstract check-models` | the abstract and the timing models against the routed block |
| `make paths` | the worst paths, hold buffers and scan connections of the signed-off build |
| `make check-targets-cases` | the own checks on their bad inputs (runs `make paths` first if needed) |
| `make formal` | the bank forwarding and sweep-stop proofs, each with its failing copy |
| `make stop`, `make grade`, `make slots10`, `make spares` | the ECO of 1.2, the grade, the derivative and the spare-cell revision, with the targets of the release note, sections 6.2, 7.2, 8.2 and 9.2 |

## Tools and documents

The project needs the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, and OpenROAD with OpenSTA, Yosys, SymbiYosys,
Verilator, Icarus Verilog, KLayout and Python 3. Everything that names
those four tools or holds their commands stands in `tools/`.

`doc/spec.rst` is the specification, `doc/interface.rst` the port and
register behaviour, `doc/floorplan.rst` the floorplan, constraints and
layout targets, `doc/integration.rst` the notes for chip integration and
for the next fix on release 1.4, `doc/release.rst` the release note, and
`doc/design_review.rst` the review of the plan. Runs that decided
something are recorded in `runs/`.
