.. ===========================================================================
.. signoff-top-3.rst  Top at the outline of RTL freeze, stronger mesh
.. ===========================================================================

================================================================
Run signoff-top-3: top at the outline of RTL freeze and its grid
================================================================

1. Layout
=========

The top was laid out again (run route-top-3) on the slices of run route-4.
The die is 279.072 x 390.960 um (aspect 1.4009), with 9.72 um channels and
9.936 um strips, 109,106 um2 against the goal of 110,000 um2. The global
route left 1,187 tracks over the router's adjusted capacity at the east
strip, and detailed routing closed every one with no violation. The GDS was
streamed with the slices merged.

2. Static drop at the top
=========================

In run signoff-top-2 the drop read 3.12% (VDD) and 2.88% (VSS) at the slice
nodes, where the analysis draws each slice's current. Around such a node
the voltage files showed the drop split between the slice's M6 strap up to
the node (about 7 to 10 mV) and the top's M7, M8 and M9 mesh (about 12 to
15 mV). The M8 segments carried up to 5.5 mA, and the analysis takes the
same sheet resistance for M7, M8 and M9. Since M8 and M9 carry nothing but
power, their straps were widened to 2.0 um, the widest that M8 allows, and
their pitch halved to 10.8 um. The bump points are now generated from the
grid (``make bump-sources``) and checked against it before each sign-off.

The figures before and after are listed below.

=======================================  ===============  ===============
Figure                                   signoff-top-2    signoff-top-3
=======================================  ===============  ===============
M8 and M9 straps, width and pitch        1.6, 21.6 um     2.0, 10.8 um
Bump points VDD, VSS                     203, 162         189, 162
Worst drop VDD, at a slice node          3.12%            2.32% (16.3 mV)
Worst drop VSS, at a slice node          2.88%            1.93% (13.5 mV)
Worst drop at the top's cells VDD, VSS   2.31%, 2.07%     1.38%, 1.04%
=======================================  ===============  ===============

The command's figure is now within the top's share of 2.5%, so the pending
row on it was removed.

3. Result
=========

The run ended::

   FAIL  clocks       12 of 13 items passed, 1561 s
           fail port_skew/func/SS/core_clk: 0.050363 ns (at most 0.0469), u_resp_xbar.g_lane[0].out_data[0]$_DFF_P_/CLK at 0.5359, mean 0.4855; 32 of 1128 port registers over
   SIGNOFF FAIL tdu_top (not signed off): 25 passed; failed: gatesim, clocks, levels, goals, record; not applicable: frozen, antenna, rebuilt, faults

The gatesim and goals items failed only on pending rows under which nothing
failed any more, levels on the slice report of a run before the slice's
figures were recorded, and record on the new outline. The figures were then
recorded. Setup slack is +27.1 ps and hold slack +7.1 ps at every corner and
mode, DRC, LVS, the electrical limits and the mutants (2 of 2 items) pass,
and the workload power is 260.4 mW.

The port skew miss is the one open item of the layout. Lane 0's output
clock gate is placed beside its arbiter in the north channel and is given
to the north tap. The tree builder then moves it to the middle of the east
strip, so its output registers at the south end of the strip see the edge
up to 50 ps after the reference register. A trial that gave each clock gate
to the tap nearest the middle of its registers moved lanes 0 and 1 to the
tap of channel 2. Their enable paths from the arbiters then missed setup by
up to 116 ps at global route, and the repair that mended them left 219 hold
misses whose 3,829 buffers took the route past its overflow limit (4,000
tracks), so the trial was not taken. The miss stands in the pending list.
