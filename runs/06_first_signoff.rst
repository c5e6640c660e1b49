..
   ==========================================================================
   06_first_signoff.rst    First whole sign-off of the routed block
   ==========================================================================

06 First Sign-off
=================

``make signoff`` rebuilt the block from synthesis to GDS and views, ran
the whole sign-off and then the project's own checks. Twenty-seven checks
passed, among them slack, clocks, electrical, routing, drc, lvs, crossings,
equiv and rtl. Two failed, and the rules report failed too.

::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.1061 % (at most 2), 14.7 mV at u_hostq.u_queue.u_ram (15.434, 11.904)
         fail drop/VSS: 4.0419 % (at most 2), 28.3 mV at u_hostq.u_queue.u_ram (15.434, 11.52)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for xre: run once with --record, and commit it
   figures: setup_slack_ns=0.08343 hold_slack_ns=0.010883 clock_latency_ns=0.2212
            clock_skew_ns=0.0204 power_mw=66.72 macro_power_mw=40.26
   MISS  trunk wire below M6 on: clknet_2_0__f_clk

IR drop. The block was fed at three points on each of its M9 supply pins.
The drop was about 10 mV over most of the core and rose to 20 to 28 mV in
the south band, most of it along the M9 straps between the feed points (M9
reads 0.4 ohm a square) and in the 1.6 um M8 and M9 straps at a 20 um pitch
for each net. Note that the SRAMs draw 40.3 mW of the 66.7 mW, their own
Liberty power and the assumed macro power together, so the drop rests on
an estimate. Fix: M8 and M9 straps of 1.8 um at a 10 um pitch for each net,
with the same feed points.

Rules. One trunk net (``clknet_2_0__f_clk``) had a 4 um M4 run between its
driver and a leaf buffer 5.7 um away in the same row, outside pin access.
Its global route kept M1 to M5 only in the two pins' own gcells, so the
detailed router left the route guides there. Fix: each trunk net also gets
its layer range as a net of its own, before global routing and before
detailed routing. A trial detailed route with that range gave zero
trunk segments below M6 and no router violation.

Record. The check wants a row of figures in the sign-off record of the
runs, which only a run with ``--record`` writes; the next whole run was
made with it (``make signoff SIGNOFF_ARGS=--record``).

The next whole run, from a clean build with both fixes, gave SIGNOFF PASS
with 28 checks passed, and the rules report, the floorplan check and the
four-state check passed after it.

=====================================  =============  =============
Figure                                 This run       Next run
=====================================  =============  =============
Setup slack (worst mode and corner)    +83.4 ps       +82.6 ps
Hold slack (worst mode and corner)     +10.9 ps       +10.3 ps
IR drop, VDD                           2.11%          1.40%
IR drop, VSS                           4.04%          1.80%
Trunk segments below M6                1              0
Router violations                      0              0
DRC beyond the stock rules             0              0
=====================================  =============  =============

The drop rests on the SRAMs' typical-only power and on feed points that
stand for the top level's connections, so it is an estimate. The DRC deck
ran on 77 of the die's 384 windows, as sign-off draws them.
