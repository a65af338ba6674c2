.. ===========================================================================
.. signoff-top-5.rst  Whole sign-off of the top and the B0 top, route-top-4
.. ===========================================================================

======================================================================
Run signoff-top-5: the top and the B0 top on the layout of route-top-4
======================================================================

1. What ran
===========

The build of commit 8aad0c0 (the layout of run route-top-4 with the final
stage's threshold swaps, rebuilt by make from synthesis and byte-identical
to a build of the same commit in an empty clone), with the slice's own run
on the same slice GDS first::

   signoff run signoff/tdu_slice.toml -j 4 --out build/signoff/tdu_slice
   signoff run signoff/tdu_top.toml -j 4 --record --out build/signoff/tdu_top
   signoff run signoff/tdu_top_b0.toml -j 4 --record --out build/signoff/tdu_top_b0

The B0 slice's own run was that of run signoff-b0-4 on the same B0 slice
GDS (its routed DEF is byte-identical). The figures were recorded in
``runs/signoff.csv`` at commit de0bd8e, the first for ``tdu_top_b0``.

2. Verdicts
===========

::

   SIGNOFF PASS tdu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tdu_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

(Record is not applicable in a run that writes the figures.) The top's
clock item that was open in run signoff-top-3::

   PASS port_skew/func/SS/core_clk: 0.031009 ns (at most 0.0469),
        u_resp_xbar.g_lane[1].out_data[127]$_DFF_P_/CLK at 0.5188, mean 0.4878;
        0 of 1128 port registers over

The B0 top's frozen check::

   frozen ports 0 changes, netlist 0 changes, logic 0 changes, clock_tree 0 changes

3. Figures
==========

=====================================  ===============  ===============
Figure                                 signoff-top-3    signoff-top-5
=====================================  ===============  ===============
Setup slack, worst mode and corner     +27.1 ps         +5.7 ps
Hold slack, worst mode and corner      +7.1 ps          +7.1 ps
Port register skew, SS, core_clk       50.4 ps          31.0 ps
Clock skew, all registers              70.5 ps          59.2 ps
Clock latency (lite_clk, SS)           494.1 ps         487.8 ps
Static drop, VDD / VSS                 2.32% / 1.93%    2.32% / 1.93%
Power (TT)                             260.4 mW         259.5 mW
Placed cells, taps and fillers aside   41,962           45,113
Wire length                            728,808 um       731,059 um
=====================================  ===============  ===============

Setup is lower because the north tap's registers see the edge earlier now
that its tree lost the long branch to lane 0's gate (run route-top-4,
section 4).

4. Flat timing
==============

``make check-flat-timing`` on this run's netlists and parasitics (the
sign-off's, with the slice's run beside it). The run had no report.json of
the top yet when it ran, so each mode and corner also listed that as a miss.

==========  ======  =========================  =========================
Mode        Corner  without the bound          with the coupling bound
==========  ======  =========================  =========================
func        SS      setup +5.7, hold +21.2     setup -4.6, hold +24.1
shift       SS      hold +21.2                 hold +24.1
func        FF      hold +7.1                  hold +3.6
shift       FF      hold +7.1                  hold +1.3
==========  ======  =========================  =========================

The one endpoint under zero with the bound is ``m_axi_arvalid`` (+20.5 ps
without it), whose path runs from the reset synchronizer of read port 1
through two gates and four repeaters over the slices on M6 to its pin; it
stays in ``signoff/pending`` under ``flat_timing``.

5. Layout picture
=================

``doc/images/top_routed.png`` was drawn from this run's routed top.
