..
   ==========================================================================
   02_first_placement.rst    First placement and early sign-off
   ==========================================================================

02 First Placement
==================

The flow ran from synthesis through detailed placement on the RTL at
``SLOTS`` = 8. Placed setup timing at SS, with scan flops, clock gates,
derates and uncertainty and with ideal clocks, met the period.

::

   worst slack max 59.36
   worst slack min -7.91
   Warning: There are 2 input ports missing set_input_delay.
     presetn
     rst_n

The first early sign-off on the placed DEF failed in its ``sdc`` check.

::

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
   fail driver/func: apb_paddr[0], apb_paddr[10], apb_paddr[11] and 381 more: driven by BUFx4_ASAP7_75t_L,
        and no [[timing.port]] gives its driver
   fail load/func: apb_prdata[0], apb_prdata[10], apb_prdata[11] and 281 more: no [[timing.port]] gives load_ff

Cause: the resets had only their ``set_max_delay`` bound and no input
delay, so the timer listed them as unconstrained inputs. The sign-off
configuration named no driver or load, and no budget for the scan ports
and for the shift mode, which the specification leaves open.

Fix: both resets got an input delay of 0 on their own clock, under the
existing bound. The sign-off configuration got the driver
(``BUFx4_ASAP7_75t_L``), the load (3 fF), a 270 ps budget for the scan
ports in ``func`` and a 365 ps floor for every port in ``shift``.

=========================  ==================  ==================
Figure                     Before              After
=========================  ==================  ==================
Constraint check, func     2 inputs missing    passed
Early sign-off ``sdc``     13 of 21 items      21 of 21 items
Early sign-off verdict     FAIL                PARTIAL (5 passed)
=========================  ==================  ==================

Not checked here: hold with a real clock tree, routing, IR drop and the
manufacturability rules on a routed database.
