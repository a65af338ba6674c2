.. ===========================================================================
.. signoff-b0-1.rst  Stepping B0 on the rebuilt A0 slice, sign-off
.. ===========================================================================

=======================================================
Run signoff-b0-1: stepping B0 on the rebuilt A0 slice
=======================================================

1. Result
=========

The B0 change was made again by the ECO stages on the A0 slice of run
signoff-a0-1, from a fresh patched copy of the current RTL. The whole
sign-off of B0 passed, now with the top-level testbench checking B0
decoding through ``tdu_tb.dut.u_slice_0``::

   PASS  frozen       6 of 6 items passed, 91 s
   PASS  bench        14 of 14 items passed, 804 s
   PASS  gatesim      22 of 22 items passed, 939 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL tdu_slice_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record check failed only because the run table had no B0 row yet. A
second run with ``--record`` wrote the figures. Every testbench run of the
B0 entry takes ``+stepping=B0``. The same entry on the A0 RTL failed all
eleven runs on texel data, so the runs do tell the steppings apart.

2. Patch
========

The patch again holds the 36 field bits of the subblock register at zero
while the code is 7 and gives the 12 changed pointer bits the cones of the
B0 netlist. The rebuilt A0 netlist has other gate names, so the removed A0
gates differ from run eco-b0-2. The frozen exceptions for the changed
registers and the removed gates are now written from the patch's cell
report, and the sign-off target stops when the configuration no longer
matches that report. No listed name matched nothing.

The changes are listed below, as sign-off counts them.

=======================================  ==========================================
Figure                                   Value
=======================================  ==========================================
Cells added                              82 (36 OR2, 4 NOR3, 42 in pointer cones)
Cells removed                            30 (dead A0 pointer gates)
Cells moved                              0
Cells resized                            13 (threshold swaps in place)
Nets rerouted                            222 (185 touched by the patch)
Endpoints that change                    204 of 7,244
=======================================  ==========================================

The detailed router went from 15 violations to none in three passes.

3. Timing
=========

The timing of sign-off for both steppings is compared below. The loop
figure is the bit pointer's path to itself at SS, timed on sign-off's
parasitics and constraints.

=======================================  ==================  ==================
Figure                                   A0                  B0
=======================================  ==================  ==================
Setup WNS at SS (ps)                     +61.9               +27.5
Hold WNS at SS, TT, FF (ps)              +25.6, +15.5, +7.0  +25.6, +15.5, +7.0
Loop, pointer to pointer, SS (ps)        +92.4               +46.8
Port register skew, SS (ps)              7.5                 7.5
Clock-pin slew, TT (ps)                  28.8                28.8
IR drop, VDD and VSS                     0.275%, 0.259%      0.275%, 0.259%
Cell area (um2)                          4,336.1             4,340.9
Utilization                              49.8%               49.8%
Wire length (um), vias                   168,259, 273,514    168,505, 274,019
Router violations, DRC beyond stock      0, 0                0, 0
Power, workload (mW)                     30.54               30.54
=======================================  ==================  ==================

The worst B0 path runs from ``u_unpacker.subblock[2]`` through the code-7
decode and a field gate to ``u_predict.texel_0_1[31]``. The loop's worst
path runs from ``pointer[5]`` to ``pointer[2]``. Against run eco-b0-2 the
B0 setup slack rose from +23.7 ps to +27.5 ps and the loop's from +45.7 ps
to +46.8 ps.

4. Failed or unchecked
======================

Only the record check failed, as described above. The scan shift and
four-state reset simulations of the project were not run on the B0
netlist. The DRC deck ran on 36 of the 140 windows of the die. The SRAM
paths and the drop rest on the SRAMs' typical view and are estimates. The
testbench in the working copy at the time of the runs held changes that were
not yet committed.
