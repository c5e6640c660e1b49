..
   ==========================================================================
   03_equivalence_check.rst    Equivalence of the placed netlist
   ==========================================================================

03 Equivalence Check
====================

The netlist after global placement (scan flops swapped and stitched, placement
repair not yet run) was compared with the RTL by ``make equivalence``, with
``scan_en`` held at 0 and the scan outputs taken off both designs.

The check proved the two designs equal, with the eleven SRAMs compared at
their pins and 5,813 instances of the netlist left out. The 5,813 dropped instances are the tap and end cells. To see that the job
can fail, one XOR2 of the same netlist was turned into an XNOR2 by hand and
the job was run again. It then reported the designs not equal.

=====================================  ==================
Netlist                                Verdict
=====================================  ==================
After global placement                 EQUIVALENT
The same with one XOR2 made XNOR2      NOT-EQUIVALENT
After detailed placement, by hand      EQUIVALENT
=====================================  ==================

The netlist after detailed placement, whose repair rebuilt 211 cones of
logic, was run through the same job by hand and also passed; the make
target covers only the netlist after global placement. Glitches on clocks
and resets were not checked (``control_rule: off`` with two clocks).
