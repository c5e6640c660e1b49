..
   ==========================================================================
   05_first_routed_timing.rst    Sign-off timing of the first routed layouts
   ==========================================================================

05 First Routed Timing
======================

The first routed layout had no router violation, and the sign-off slack
check passed at every mode and corner. Its electrical check failed.

::

   PASS  slack        42 of 42 items passed
   figures: period_ns=0.909 setup_slack_ns=0.050895 hold_slack_ns=0.006364
   FAIL  electrical   10 of 13 items passed
     fail slew/func/SS: 13 pins over; worst rebuffer5427/A 0.3347 ns (at most 0.32)
     fail port_buffers: 54 ports meet logic with no buffer or pad between:
          apb_paddr[0], apb_paddr[10], apb_paddr[11], ... and 49 more

Two causes were found.

* The APB and other inputs whose first cell met the placement repair's
  limits kept their port wired straight into logic. The placement stage now
  puts a buffer on every input and output port before the repair
  (``buffer_ports``), and the repairs keep a 15% slew and 10% load margin.
* The 13 slow pins all hung on one net of the ``scan_en`` tree, driven by an
  INVx1 into 18 to 22 fF. The layout read the modes' SDC, in which
  ``scan_en`` is held by case analysis, so the repair took the net for a
  constant and left its slew alone, while sign-off checks slew on it in
  both modes. After the port buffers alone (second row below) the same net
  still failed. The layout stages now remove the case analysis on
  ``scan_en`` after reading the SDC, so the enable tree is repaired like any
  other net, and hold repair also sees the shift paths.

===========================  ============  ============  ============
Figure                       First route   Port buffers  scan_en free
===========================  ============  ============  ============
Setup, sign-off              +50.9 ps      +72.9 ps      +83.4 ps
Hold, sign-off               +6.4 ps       +8.3 ps       +10.9 ps
Slew pins over, SS           13            13            0
Ports without a buffer       54            0             0
Setup, flow, SS extracted    +47.9 ps      +62.9 ps      +70.2 ps
Hold, flow, FF extracted     +7.9 ps       +11.3 ps      +12.9 ps
Router violations            0             0             0
Cell and SRAM area           20,375 um2    20,362 um2    20,407 um2
===========================  ============  ============  ============

The flow's own figures come from its extraction with the platform's rules,
and sign-off's from its own extraction. Sign-off was run with
``--only slack,electrical`` on each layout.
