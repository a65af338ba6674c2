.. ===========================================================================
.. signoff-4.rst  Whole sign-off from a clean checkout
.. ===========================================================================

==========================================================
Run signoff-4: make signoff from a clean checkout
==========================================================

1. Run
======

``make -k -j3 signoff`` was run in a fresh clone of commit 398ab10, with an
empty build folder. It rebuilt both levels from synthesis to GDS, stepping
B0 by its scripted ECO, and ran the sign-off of every configuration. The
layouts equal those of runs route-4, eco-b0-3 and route-top-3.

The top's first run started beside the slice's and failed its levels check,
because no run of the slice had yet judged the slice's GDS, so its power
also left out the slices::

   FAIL  levels       0 of 1 items passed, 0 s
           fail tdu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 15.888, recorded as 261.57 (within 5.23)

The top's sign-off now follows the slice's in the Makefile (commit
a55be4f), and the top's run was repeated on the same build. The project
checks then ran at commit c216738, which holds the flat timing script of
run flat-timing-1.

2. Verdicts
===========

The verdicts are given below as the runs printed them::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdu_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tdu_top (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults
           fail port_skew/func/SS/core_clk: 0.050363 ns (at most 0.0469), u_resp_xbar.g_lane[0].out_data[0]$_DFF_P_/CLK at 0.5359, mean 0.4855; 32 of 1128 port registers over

The lock check is not applicable in a clone outside the project's folder,
where the locked limits are not found. The project checks printed::

   PASS scan shift of the slice
   PASS scan shift of the top
   PASS vt
   PASS flat timing tdu_top func SS
   PASS flat timing tdu_top shift SS
   FAIL flat timing tdu_top func FF: hold slack -3.0 ps, TNS -4.4 ps with the coupling bound
   PASS flat timing tdu_top shift FF
   PASS ir cells VDD: 1.380% (9.66 mV) at FILLER_1415_3770 (203.6340, 382.0500) over 423433 cells, limit 2.5%
   PASS ir cells VSS: 1.039% (7.28 mV) at FILLER_706_5131 (277.1280, 190.6200) over 423433 cells, limit 2.5%
   PASS slice utilization: 52.9% (5915.0 over 11173.5 um2), target 52%

The four-state runs passed (4 of 4 on the RTL and on the netlist), and the
clock slew check is not required, since no constraint limits the slew on
clock paths.

3. Figures
==========

The main figures are listed below.

==========================  ============  ============  ============
Figure                      tdu_slice     tdu_slice_b0  tdu_top
==========================  ============  ============  ============
Setup slack (ps)            +60.3         +24.2         +27.1
Hold slack (ps)             +8.3          +8.3          +7.1
Die area (um2)              11,407        11,407        109,106
Workload power (mW)         30.6          30.6          260.4
Wire length (um)            174,090       174,350       728,810
==========================  ============  ============  ============

Stepping B0 at the top was not part of this run, because its configuration
is not yet in the project.
