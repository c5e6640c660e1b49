================================================================
XRE die-failure rebuild engine: release 1.0
================================================================

1 Release
=========

Release 1.0 of ``xre`` is the routed and signed-off block at ``SLOTS`` = 8,
with eleven SRAM macros, on ASAP7 at 1.1 GHz. The RTL is the one frozen
for layout, and the outline, pins and reserved M7 tracks are fixed. The
block is signed off by the sign-off command at its release bars, with an
empty pending list. The integration notes give what the top level needs
to place, route and time the block.

2 Views
=======

The views are given in the following table. ``make views`` builds all of
them from a clean checkout, and the three committed ones are held equal
to the rebuilt ones by sign-off's rebuilt check.

====================  ==========================  ============================
View                  Corner or mode              Where
====================  ==========================  ============================
Abstract (LEF)        none                        ``views/xre.lef``
Timing model          SS, 0.63 V, 100 C, func     ``views/xre_slow.lib``
Timing model          FF, func                    ``views/xre_fast.lib``
GDS                   none                        ``build/flow/views/xre.gds``
Netlist               none                        ``build/flow/views/xre.v``
Parasitics (SPEF)     SS and FF                   ``build/flow/views/``
Constraints (SDC)     func                        ``build/flow/views/xre.sdc``
====================  ==========================  ============================

``make check-abstract`` holds the abstract to the routed layout (every
reserved M7 track open, all block metal covered, every pin as laid out),
and ``make check-models`` holds each timing model to the flat routed
block within 20 ps per port.

3 Signed-off figures
====================

The figures of the release build are given in the following table. They
come from the whole sign-off with ``--record`` (run 17 of the run
records) and from the project's own checks that followed it. The release
sign-off of a fresh clone of the release commit is recorded with the
runs.

========================================  ==================  ===============
Figure                                    Value               Source
========================================  ==================  ===============
Setup slack, SS, func (909 ps, 5% OCV,    +134.0 ps           sign-off slack
27 ps uncertainty)
Setup slack, SS, shift (10 ns)            +6.38 ns            sign-off slack
Hold slack, FF (8 ps uncertainty)         +13.5 ps            sign-off slack
Hold slack, SS                            +39.7 ps            sign-off slack
Clock insertion delay, latest, derated    252.0 ps SS,        own clock check
                                          150.5 ps FF
Clock skew, derated and nominal, SS       55.5 ps, 23.4 ps    own clock check
Static IR drop, VDD and VSS               1.41%, 1.35%        sign-off ir
Power on the workload, TT                 66.9 mW             sign-off power
Rate, 8 slots                             4,097 cycles per    bench
                                          chunk
Rate, 4 slots, dead die first and last    4,099 and 4,099     bench
Coverage, lines and branches              100%, 100%          sign-off
Mutants caught, all and control           29 of 30, 18 of 20  sign-off
Planted design faults caught              2 of 2              sign-off
Synthesized cells                         37,163              sign-off size
Placed cells, taps and fill aside         49,683              sign-off
SLVT share                                1.9%                own check
Die                                       238.842 x 159.840   sign-off
                                          um (38,176.5 um2)
Starting utilization                      50.0%               own check
DRC beyond the stock rules, LVS,          0, pass, 0          sign-off
router violations
Reserved M7 segments, low trunk           0, 0, 0             own rules
segments, unpadded instances                                  check
========================================  ==================  ===============

4 Known limitations
===================

The following limitations are open in this release.

* Hold at FF has 13.5 ps of margin, and flat timing at the top level can
  read a few picoseconds worse than the block alone.
* The IR drop is an estimate. It rests on typical-only SRAM power with
  assumed figures, and on the feed points of the integration notes,
  section 8. VDD leaves 0.59% of the 2% limit for the top level.
* The SRAM timing rests on the kit's typical-only views, derated by 10%,
  and the SRAMs are empty cells in the GDS.
* The timing models carry the router's own cell delays, up to 16.9 ps more
  pessimistic than the open timer on a few control inputs, and no derate.
  The top must apply the block's 5% derates to them.
* The abstract does not carry the double spacing of the block's M7 clock
  trunks, and the M4 and M5 signal pins lie inside the obstruction of
  their layer.
* Sign-off's DRC deck reads a fifth of the die's windows at each run. Four
  draws were run on the layout of run 12, each clean. The release layout
  differs from it only after global routing, and was read with the
  default draw.
* Keeping the clock trunks on M6 and M7 relies on a hook of the router,
  and the project's rules check confirms it on each build.
* The bank forwarding proof is bounded (depth 24) and leaves out drain and
  fill.
* Two slots finishing in the same cycle cannot be driven from the ports
  and are untested, and three mutants survive that change nothing that the
  specification defines.
