..
   ==========================================================================
   README.rst    Runs of the xre flow
   ==========================================================================

Runs
====

Each run of the flow that decided something is listed in the following
table, with its record where it has one. Timing is at SS in ``func`` with
ideal clocks until the clock tree is built, so hold figures before the
tree are not meaningful. Overflow is that of global placement until the
design is routed, and area is the cell and SRAM area from the placement
report.

====  ===================================  ==================  ========  =======  ========  ========  =====  ============
Run   Record                               Stage reached       WNS       TNS      Hold      Overflow  DRC    Area
====  ===================================  ==================  ========  =======  ========  ========  =====  ============
01    ``01_first_synthesis.rst``           Synthesis           (-9 ps    n/a      n/a       n/a       n/a    18,254 um2
                                                               estimate)
02    ``02_first_placement.rst``           Detailed placement  +59 ps    0        -7.9 ps   0.099     n/a    19,720 um2
03    ``03_equivalence_check.rst``         Detailed placement  +44 ps    0        -8.0 ps   0.100     n/a    19,770 um2
====  ===================================  ==================  ========  =======  ========  ========  =====  ============

Run 03 holds 41,907 placed cells (taps and SRAMs aside), of which 2.5%
are SLVT, and 10,451 scan flops in nine chains. Its netlist after global
placement was proved equal to the RTL with ``scan_en`` held at 0.
