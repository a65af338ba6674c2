.. ===========================================================================
.. signoff-a0-1.rst  Stepping A0 slice rebuilt, IR drop closed, sign-off
.. ===========================================================================

==========================================================
Run signoff-a0-1: stepping A0 slice from the reset change
==========================================================

1. Result
=========

The slice was synthesized again after its reset port register was made to
assert with ``rst_n``, and laid out by make from the floorplan to the
hand-off views. The whole sign-off passed::

   PASS  ir           2 of 2 items passed, 697 s
   PASS  gatesim      22 of 22 items passed, 882 s
   PASS  drc          3 of 3 items passed, 915 s
   SIGNOFF PASS tdu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The last whole sign-off of the layout of run route-2 had failed on the
static drop at the tag SRAM and on gate-level runs from random and all-ones
start states, which asserted on the request distributor's credit count
before the reset reached it. Both pass now. Every gate-level test passes
from three random starts and from all ones, on the synthesized and on the
final netlist.

2. IR drop at the tag SRAM
==========================

The worst drop of both rails was at the tag SRAM in the north-west corner::

   fail drop/VDD: 0.52414 % (at most 0.5), 3.67 mV at u_tag_miss.u_tag_sram.u_macro (3.295, 83.904)

The SRAM draws 3.6 mW in the workload on 62 um2, about four times the
current for its area of a bank (5.0 mW on 351 um2). Its supply pins are M4
bars across its 5.5 um width, reached only from the M5 straps above them.
The core straps repeat every 2.16 um, and their phase put two VDD straps and
three VSS straps on the macro, so the VDD current of the whole macro went
through 28 M4 to M5 vias. Each bank bar meets four straps. The M6 supply
pins run over the full width, with three of each net crossing the macro, so
the distance to the pins was not the cause. The macro halo only cuts rows.

The tag SRAM now has a grid of its own with M5 straps at 1.08 um, five of
each net across the macro, which replace the core straps over the macro and
its 1 um halo. The banks keep the core straps. The table below compares the
drop before and after.

==========================  ==================  ==================
Figure                      Before              After
==========================  ==================  ==================
VDD drop                    0.524% (3.67 mV)    0.275% (1.92 mV)
VSS drop                    0.393% (2.75 mV)    0.259% (1.81 mV)
M4 to M5 vias, VDD          28                  70
Slice share of the limit    0.5%                0.5%
==========================  ==================  ==================

The worst point of both rails is still the tag SRAM, with 45% of the share
left. The drop is computed at the workload's power and rests on the
SRAMs' Liberty power and the specification's per-macro figures, so it is an
estimate.

3. Global route of the new netlist
==================================

The first layout of the new netlist stopped at global routing with one
track of overflow on M3, between banks 0 and 1::

   comment: capacity:21 usage:22 congestion:1
   bbox = (22.2300, 40.4700) - (22.8000, 41.0400) on Layer -

The cells there were the miss queue's AO32 and AO33 muxes, packed
edge to edge. The router's extra rounds did not clear the last track. The
placement stage now pads every cell by one site on each side while it
legalizes. The tightest area of the next global route was at 100% of the
tracks that detailed routing can fill, with no overflow, and detailed
routing ended without a violation.

4. Figures
==========

The figures of sign-off before and after are compared below. The loop figure
is the bit pointer's path to itself at SS, timed on sign-off's
parasitics and constraints.

=======================================  ==================  ==================
Figure                                   Before (route-2)    After
=======================================  ==================  ==================
Synthesized cells                        20,328              20,295
Setup WNS at SS (ps)                     +43.9               +61.9
Hold WNS at SS, TT, FF (ps)              +26.2, +16.5, +8.7  +25.6, +15.5, +7.0
Loop, pointer to pointer, SS (ps)        +48.5               +92.4
Reset recovery, removal at SS (ps)       none                +332.9, +65.2
Port register skew, SS (ps)              11.9                7.5
Clock-pin slew, TT (ps)                  29.6                28.8
Cell area (um2)                          4,349.5             4,336.1
Utilization                              49.9%               49.8%
Wire length (um), vias                   168,034, 274,819    168,259, 273,514
Router violations, DRC beyond stock      0, 0                0, 0
Power, workload (mW)                     30.45               30.54
=======================================  ==================  ==================

The worst setup path runs from ``u_unpacker.subblock[13]`` to
``u_predict.value[55]``. The worst hold path at FF is a scan path inside the
fill buffer. The reset port register is now the slice's only flop with an
asynchronous reset, so it stays out of the chains, which hold 6,810 flops.

5. Failed or unchecked
======================

The first whole run failed only on the pending rows of ``ir`` and
``gatesim``, under which nothing failed any more, and on the record, whose
run table lacked the testbench and power figures. The rows were removed and
a second run with ``--record`` wrote the figures. The DRC deck ran on 36 of
the 140 windows of the die. The SRAM paths and the drop rest on the SRAMs'
typical view and are estimates. The testbench in the working copy at the
time of both runs held changes that were not yet committed.
