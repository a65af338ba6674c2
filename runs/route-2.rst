.. ===========================================================================
.. route-2.rst  Routed slice from a clean build, whole sign-off
.. ===========================================================================

===========================================
Run route-2: routed slice and its sign-off
===========================================

1. Result
=========

The slice was rebuilt by make from synthesis to its views, with the port
buffers of run route-1, and judged by one whole sign-off run. Every layout
and timing check passed. The run failed only on the checks that need a
testbench, because the slice's design file names none::

   PASS  slack        36 of 36 items passed, 97 s
   PASS  lvs          7 of 7 items passed, 108 s
   PASS  routing      6 of 6 items passed, 130 s
   PASS  drc          3 of 3 items passed, 207 s
           note: 25365 markers lie in 10 rules that stock blocks break too, and are not judged
   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench needs "top" and "files"; for a hardened block see 'signoff help levels'

With those checks on the pending list, the last run ended::

   SIGNOFF OPEN tdu_slice (not signed off): 21 passed; open: design, bench, coverage, mutants, gatesim, power, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures of the routed slice are listed below. Timing is sign-off's, on
its own extraction, and the stage figures are the flow's.

=======================================  ==================================
Figure                                   Value
=======================================  ==================================
Setup WNS, SS (ps)                       +43.9 (flow after fill +30.3)
Setup TNS, SS (ps)                       0
Hold WNS at SS, TT, FF (ps)              +26.2, +16.5, +8.7
Global route overflow (tracks)           0
Router violations, DRC beyond stock      0, 0
Utilization (target 52%)                 49.9%
Cell area, SRAMs, core (um2)             4,349.5, 1,466.2, 11,759.1
Mean clock arrival at SS, TT, FF (ps)    198.0, 139.4, 107.4
Register skew, port register skew (ps)   23.6, 11.9 (limit 46.9)
Clock-pin slew, TT (ps)                  29.6 (flow: 53.8 at SS)
Wire length (um), vias                   168,034, 274,819
Hold buffers after the tree              about 1,700
=======================================  ==================================

The layout stages took about a minute together, on four threads up to
placement and six after it. The whole sign-off took between 4 minutes 27
seconds and 6 minutes 37 seconds, with a peak of 5.8 GB. The figures of this
run are recorded for the record check.

2. SRAM clock on a gated leaf
=============================

The rebuilt netlist gave a different tree, and the bank 0 SRAM was joined
beside a leaf buffer whose input came from a clock gate::

   clock u_banks.g_bank\[0\].u_sram.u_macro  from u_tag_miss._01940_, beside clkbuf_leaf_0_u_tag_miss__01940_

The SRAM would then have missed every cycle in which that gate was closed.
The whole sign-off run on that layout was stopped once the stage log showed
it. The search for the nearest leaf now follows each candidate net back to
the clock port through buffers alone, and passes over any net behind a clock
gate. The clock tree stage also stops if an SRAM was clocked behind a gate
in the netlist. In the next build bank 0 hangs from ``clknet_leaf_0_clk``,
and all 56 gate outputs are refused.

3. Failed or unchecked
======================

The checks design, bench, coverage, mutants, gatesim, power and ir did not
run, because the design file of the slice names no testbench. So the static
IR drop against the 0.5% share of the slice is unmeasured. These items stand
in the pending list. The SRAM paths rest on their typical view and are
estimates. The DRC deck ran on 36 of the 140 windows of the die. The routed
utilization is 49.9% against the 52% target, because layout grew the
standard cells by 11% where the floorplan allowed 16%.
