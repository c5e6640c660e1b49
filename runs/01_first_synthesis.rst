..
   ==========================================================================
   01_first_synthesis.rst    First synthesis of the RTL
   ==========================================================================

01 First Synthesis
==================

The first synthesis of the full RTL at ``SLOTS`` = 8, with the slow corner
libraries of all three Vt flavours, gave the counts below.

::

   cells 37783
   registers 10465
   area 18253.640

Of the flops, 10,344 were ``DFFHQNx1_ASAP7_75t_R`` and only 106 LVT. The
synthesis prices leakage, so it took RVT flops wherever the clock allowed.
The plan makes LVT the base flavour for flops, and the scan flops take the
flavour of the flop they replace.

Fix: the RVT and SLVT flops were barred in synthesis and in every layout
stage, and the next run mapped every flop to LVT.

========================  ==============  ==============
Figure                    Before          After
========================  ==============  ==============
Cells                     37,783          36,812
Registers                 10,465          10,465
Area with SRAMs           18,253.6 um2    18,267.1 um2
LVT flops                 106             all
Estimated slack           -9 ps           -54 ps
========================  ==============  ==============

The estimated slack is the synthesis tool's own figure before layout. It
was not taken as a limit, because the latest path in both runs was the
reset synchronizer output to the ready and valid outputs, which placement
repair buffers.
