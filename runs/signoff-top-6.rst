.. ===========================================================================
.. signoff-top-6.rst  Coupling bound closed on the read request's valid
.. ===========================================================================

==========================================================================
Run signoff-top-6: the read request's valid under the coupling bound
==========================================================================

1. Cause
========

The flat timing check with the coupling bound failed on one endpoint in
run signoff-top-5: ``m_axi_arvalid`` at SS in mode ``func``, +20.5 ps
without the bound and -4.6 ps with it. The path starts at the second stage
of the reset synchronizer of read port 1, which gates the port's handshake
outputs, and runs through two gates and four repeaters from the north
channel to the west edge::

   clock network delay (propagated)     526.89   without the bound
   clock network delay (propagated)     545.08   with the bound
   u_clk_rst.g_port[1].u_port_sync.second_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)  94.51
   data arrival time                    909.98
   slack (VIOLATED)                     -4.57

The synchronizers hang on a late branch of the north tap (leaf arrival
543 ps against a register mean of 488 ps at SS), and the bound adds
18.2 ps to that branch, since its wires cross the slices on M6, against
2.8 ps at the reference register. The data path takes 9.7 ps more with
the bound. Every data cell on the path was SLVT already after the final
stage's threshold swaps of run route-top-4. The flop was not, because the
reset flops are barred from every repair.

Sizing was tried first, one cell at a time, in a session on the routed top
with the bound and the flow's constraints (+8.0 ps there). No larger cell
on the path gained. Each of the six repeaters one size up lost 0.8 to
5.2 ps, and the NOR2 at x2 and the AND2 at x6 lost 1.8 and 1.6 ps, because
each larger input slowed the stage before. The synchronizer's flop at SLVT
gained 37 ps in the same session.

2. Fix
======

The final stage now frees the LVT and SLVT twins of the reset flop
(``DFFASRHQNx1``) for its threshold swaps under the bound, and for nothing
else (commit 1d7d940). The swap keeps the cell's footprint, so no cell
moves and no wire changes. It changed exactly one cell:
``u_clk_rst.g_port[1].u_port_sync.second_n`` from RVT to LVT. The stage
took 1.2 minutes and left 0 routing violations.

3. What ran
===========

The final stage of the top, its views, the B0 top's copy and views, and
then the whole sign-off of both top configurations, at commit 1d7d940::

   make pnr-top-final pnr-top-views eco-b0-top
   signoff run signoff/tdu_top.toml -j 4 --record --out build/signoff/tdu_top
   signoff run signoff/tdu_top_b0.toml -j 4 --record --out build/signoff/tdu_top_b0
   make -k checks
   make check-flat-timing-b0

The slice's own runs (A0 and B0) are those of run signoff-top-5, on the
same slice layouts. The testbench held ``rst_n`` for six cycles, the
interface specification's minimum, from commit 1d30046 on.

4. Verdicts
===========

::

   SIGNOFF PASS tdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tdu_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The recorded figures equal those of run signoff-top-5 to the digits that
``runs/signoff.csv`` keeps, so the file did not change. The mutant runs left
the same two control survivors as before.

5. Figures
==========

The figures of both runs are given below.

=====================================  ===============  ===============
Figure                                 signoff-top-5    signoff-top-6
=====================================  ===============  ===============
Setup slack, worst mode and corner     +5.7 ps          +5.7 ps
Hold slack, worst mode and corner      +7.1 ps          +7.1 ps
Port register skew, SS, core_clk       31.0 ps          31.0 ps
Static drop, VDD / VSS                 2.32% / 1.93%    2.32% / 1.93%
Power (TT)                             259.5 mW         259.5 mW
DRC violations (224 of 1,120 windows)  0                0
``m_axi_arvalid``, flat with bound     -4.6 ps          +20.2 ps
Flat setup with bound, SS, func        -4.6 ps          +2.2 ps
=====================================  ===============  ===============

6. Flat timing
==============

``make checks`` ran the flat timing on this run's netlists and parasitics.
Every mode and corner passes with and without the bound.

==========  ======  =========================  =========================
Mode        Corner  without the bound          with the coupling bound
==========  ======  =========================  =========================
func        SS      setup +5.7, hold +21.2     setup +2.2, hold +24.1
shift       SS      hold +21.2                 hold +24.1
func        FF      hold +7.1                  hold +3.6
shift       FF      hold +7.1                  hold +1.3
==========  ======  =========================  =========================

The worst endpoint with the bound is now the enable of a crossbar entry's
clock gate (``u_resp_xbar.g_input[0].g_entry[2].u_entry_gate``), at
+2.2 ps. ``m_axi_arvalid`` reads +20.2 ps with the bound. That figure
comes from a copy of the check's session with one extra report, run on
the same parasitics.

7. Not changed
==============

The route trial's overflow (``route_trial`` in ``signoff/pending``) is
unchanged, because the placed top is the same. Hold at FF with the bound
stays at +1.3 ps in mode ``shift``, which is thin.
