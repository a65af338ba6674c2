.. ===========================================================================
.. eco-b0-2.rst  Stepping B0 on the routed A0 slice, whole sign-off
.. ===========================================================================

=========================================================
Run eco-b0-2: stepping B0 on the routed slice, sign-off
=========================================================

1. Result
=========

The B0 change was made on the routed A0 slice of run route-2 by the ECO
stages, from synthesis of the patched RTL copy to the views, in 37 seconds.
The patch holds the 36 field bits of the subblock register at zero while the
code is 7 and gives the 12 changed pointer bits the cones of the B0 netlist.
Sign-off proved the layout's netlist equal to the B0 netlist and to the B0
RTL, and found the clock tree, pins, outline and every unchanged cell where
they were::

   PASS  equiv        6 of 6 items passed, 118 s
   PASS  frozen       6 of 6 items passed, 82 s
           note: placement: frozen.except allows 24 changes
           note: logic: frozen.except allows 204 changes
   PASS  goals        1 of 1 items passed, 0 s
           pass eco_cells: 71 (at most 300)

The changes are listed below, as sign-off counts them.

=======================================  ==========================================
Figure                                   Value
=======================================  ==========================================
Cells added                              71 (36 OR2, 4 NOR3, 31 in pointer cones)
Cells removed                            24 (dead A0 pointer gates)
Cells moved                              0
Cells resized                            36 (threshold swaps in place)
Nets rerouted                            192 (160 touched by the patch)
Endpoints that change                    204 of 7,242
=======================================  ==========================================

2. Timing
=========

The field bits lie on the slice's worst paths, which run from the subblock
code bits into the dequantizer's adders. With two copies of the code-7
decode, each driving 18 gates, the routed slice read -41.8 ps at SS in the
flow, with the decode's output slew at 117 ps. Four copies of nine gates
each left -31.6 ps::

   u_decoder.u_unpacker.subblock[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)   307.4
   b0_eco_0/Y (NOR3x1_ASAP7_75t_SL)                                    364.3
   b0_eco_6/Y (OR2x2_ASAP7_75t_SL)                                     394.8

The route stage then swapped the threshold of 40 cells on these paths, 36
of A0 and 4 new ones, aiming 15 ps past zero. A swap keeps the footprint and
the pins, so no cell moved and no wire changed. The flow read +15.7 ps after
it, and sign-off +23.7 ps.

The timing of sign-off before and after the change is compared below. The
loop figure is the bit pointer's path to itself, timed on sign-off's SS
parasitics.

=======================================  ==================  ==================
Figure                                   A0 (run route-2)    B0
=======================================  ==================  ==================
Setup WNS at SS (ps)                     +43.9               +23.7
Hold WNS at SS, TT, FF (ps)              +26.2, +16.5, +8.7  +26.2, +16.5, +8.3
Loop, pointer to pointer, SS (ps)        +48.0               +45.7
Port register skew, SS (ps)              11.9                11.9
Clock-pin slew, TT (ps)                  29.6                29.6
Cell area (um2)                          4,349.5             4,354.0
Utilization                              49.9%               49.9%
Wire length (um), vias                   168,034, 274,819    168,310, 275,300
Router violations, DRC beyond stock      0, 0                0, 0
SLVT cells                               2.04%               2.24%
=======================================  ==================  ==================

Sign-off gives the B0 wire length and vias to four significant figures.
The worst B0 path runs from ``subblock[2]`` to ``u_predict.value[23]``. The
loop's worst path now runs from ``pointer[3]`` to ``pointer[6]`` through two
new cells (``b0_eco_56``, ``b0_eco_67``).

3. Routing
==========

The 160 nets whose pins changed lost their wires, and the incremental global
route gave them new guides. The detailed router went from 13 violations to
none in three passes and left every other wire in place.

4. Failed or unchecked
======================

The whole sign-off ended::

   SIGNOFF FAIL tdu_slice_b0 (not signed off): 22 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, record; not applicable: antenna, rebuilt, levels, faults

Every layout, timing and logic check passed. The checks design, bench,
coverage, mutants, gatesim, power and ir failed because the B0 design file
names no testbench, as for A0, so the static IR drop is unmeasured. The
record check failed because the run table of sign-off has no B0 row yet.
The run took about 11 minutes, of which DRC took 580 seconds.

The scan shift and four-state reset simulations of the project were not run
on the B0 netlist. The scan inputs of the gated flops keep the ungated
outputs, so the chains are unchanged. The final stage's own timing report is
on placement estimates, so the figures above are the route stage's and
sign-off's. The SRAM paths rest on their typical view and are estimates.
