.. ===========================================================================
.. signoff-top-1.rst  First sign-off of the routed top
.. ===========================================================================

========================================
Run signoff-top-1: first top sign-off
========================================

1. What ran
===========

The whole sign-off of ``tdu_top`` ran on run route-top-1's layout, with
the slice views of run signoff-a0-2 and the pending list of the unrouted
top. It ended in SIGNOFF FAIL: most checks failed only because their
pending row no longer had anything to cover.

2. Passed
=========

Timing passes in ``func`` and ``shift`` at SS, TT and FF on extracted
parasitics::

   0.051196 ns (at least 0), req_valid[1] to g_lane[1].u_lane.skid_entry[18]$_DFFE_PP_/D
   0.021581 ns (at least 0), u_resp_xbar.g_input[4].held_valid$_SDFF_PP0_/QN to u_ctrl.g_lane[2].answered_seen$_SDFF_PP0_/SI

Setup WNS +51.2 ps, hold WNS +2.7 ps; port registers within 38.2 ps of
their mean clock arrival against 46.9 ps; slowest clock pin 32.3 ps; no
slew, load or fanout over its limit; LVS, routing, grid, placement,
macros, equivalence, RTL, parasitics, clocks, constraints and coverage pass.
The workload draws 261.3 mW at TT. The testbench and 28 of 30 mutants pass.

3. Failed or open
=================

The open items, their cause and what followed are given below.

=================  ==========================================  =========================================
Check              Cause                                       Follow-up
=================  ==========================================  =========================================
drc                32,654 V6 spacing markers (34 nm against    The rails' via stacks take an 80 nm cut
                   45 nm) in the rails' via stacks to M7       pitch
ir                 3.12% VDD, 2.88% VSS at the slice centres,  Listed as a fault of the analysis;
                   where each slice's current is drawn from    ``check-ir-cells`` reads 2.31% and 2.25%
                   one node                                    at the top's cells
gatesim            Synthesized top from random start seed 2:   Listed as open
                   the slice RTL's assertion fires at time 0
structure          24 constant AXI4 address fields, 11         Listed under [[allow]] with the
                   ignored inputs                              interface's reasons
crossings          24 reset crossings without an entry         Entries for the synchronizers and the
                                                               reset pipeline stages
exceptions         The bound from rst_n to the AXI4            Removed from the functional constraints
                   handshake outputs matches no path
record             No row for the top yet                      Next run with --record
=================  ==========================================  =========================================

Flat timing of the top with its eight slices, on this run's and
signoff-a0-2's parasitics, gives setup +33.5 ps at SS and hold +21.6 ps
at SS and +6.2 ps at FF in ``func`` (+3.4 ps in ``shift``). It failed only
because this run left no report to set beside it.
