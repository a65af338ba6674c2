.. ===========================================================================
.. power-2.rst  Top hold at the request inputs and threshold recovery
.. ===========================================================================

=================================================================
Run power-2: top hold at the request inputs, threshold recovery
=================================================================

1. Starting point
=================

Release 1.4 (commit b886e07, run record power-1) left two of the top's
figures short of the power recovery's bars. Its own sign-off read hold at
FF in mode shift at +5.7 ps (+6.1 ps in mode func), under the 6 ps that
the flow keeps as its repair margin, on request inputs into the lane
registers. The top's own cells drew 16.05 mW at TT on the workload,
against the goal of release 1.3's 15.94 mW. This run changes the top's
recovery and final stages only. The RTL, the slice, stepping B0's patch,
the constraints and the floorplan stay as they were.

2. Hold at the request inputs
=============================

The flow read the worst request input path,
``req_block_y[23]`` to ``g_lane[2].u_lane.head_entry[5]``, at +10.65 ps at
FF, and sign-off read it at +5.7 ps in mode shift. Both timers took the
same data arrival within 0.3 ps. With sign-off's own SPEF read into the
flow's timer, the path came to +9.9 ps: the capture clock arrived 7 ps
later on the tree's upper nets (``clkbuf_2_0_0_clknet_tap_1`` alone
2.6 ps), while the input delay's reference, taken by each timer from its
own mean clock arrival, stayed where the flow had put it. Sign-off takes
the mean on its parasitics too, and its reference register came 4.3 ps
earlier. Paths between registers read within 0.5 ps of sign-off.

The recovery stage now gives each input end under the 6 ps margin plus a
guard a buffer ahead of its pin, beside the register, as it already did
for ends under the coupling bound. A guard of 6 ps took three ends and
gave sign-off hold +7.9 ps at FF. After the threshold recovery of
section 3, ``req_valid[3]`` to ``g_lane[3].u_lane.count[1]`` read +6.0 ps
in sign-off where the flow read +12.9 ps, so the guard is 8 ps, which
takes six ends.

3. Power of the top's own cells
===============================

The breakdown of release 1.4 put the top's own 16.05 mW into 8.71 mW of
combinational cells (mostly the crossbar's and distributor's repeaters),
4.01 mW of registers, 2.84 mW of clock network, 0.37 mW of hold buffers
and 0.11 mW of leakage. The 4,733 SLVT cells drew 1.29 mW of internal
power and 0.101 mW of the leakage, and the 3,901 LVT cells 0.93 mW of
internal power. Synthesis mixes all three flavors, and the final stage's
swaps only ever make cells faster.

The attempts are listed in the table below. Each ran from the release's
placed top (the first from its clock tree stage) on the same slices, and
each power figure is a sign-off power run on the workload.

=====================================  ==============================  =============
Attempt                                Result                          Top's cells
=====================================  ==============================  =============
Clock gate copies per channel          clock network 2.845 to 2.755    16.05 mW
(run power-1)                          mW on release 1.3's slices;
                                       the gated slices' later
                                       insertion took it back
Fuller sink clusters (30 sinks,        783 to 668 clock buffers, leaf  not routed
60 um) under the tap trees             buffers 612 to 599; the route
                                       stage's global route left
                                       2,118 tracks over, past its
                                       limit of 2,000
Area recovery in the routed repair     no change: the router undid     16.05 mW
                                       all three rounds (setup -68 ps
                                       while mending limits), so the
                                       recovery round never ran
The router's power recovery by         taken back at a margin of 35    16.05 mW
threshold swaps, final stage           and of 10 ps: a swap saves no
                                       area, which that recovery
                                       requires
Own threshold recovery, floor 30 ps    7,207 cells slower; sign-off    15.57 mW
under the bound                        setup +10.3 ps, hold +6.0 ps
Same, floor 60 ps                      6,621 cells; setup +32.4 ps     15.59 mW
Same, floor 70 ps (kept)               6,418 cells; setup +44.0 ps,    15.60 mW
                                       hold +7.3 ps
=====================================  ==============================  =============

The final stage now walks the SLVT and LVT cells off the clock from the
widest slack down, under the coupling bound. Each goes to RVT, or else to
LVT, where the worst path through it keeps the floor; the stage's own
threshold swaps then bring back their aims of 20 ps under the bound and
35 ps without it. A swap keeps the footprint, so no wire moves.

At a floor of 30 ps the fill data from ``u_fetch.fill_data[14]`` into
``u_slice_7`` came to +10.3 ps in sign-off where the flow read +35.1 ps.
The wires of that path run over the slices, and the flow's extraction
read their nets up to 8 ps a stage faster than sign-off's. With sign-off's
SPEF in the flow's timer, the fill data into slices 7, 1 and 6 and the
crossbar's output registers moved most (14 to 25 ps), and no path between
registers elsewhere moved by more than 12.3 ps. The floor is therefore the top's 30 ps of setup plus
that gap and a margin, 70 ps, at which sign-off read +44.0 ps, more than
release 1.4's +42.5 ps.

The router's threshold swaps also changed nine BUFx4f cells into BUFx5
cells of the same width, whose pins differ, which left 64 routing
violations and 55 wiring faults at the floor of 30 ps. Release 1.4's
stage had made none of these. The stage now notes each cell's layout
before the first swap and gives it back after the last.

4. Results
==========

The top's sign-off gave SIGNOFF PASS in run signoff-top-10, and the B0
top's in run signoff-top-b0-10 with the same setup and hold, both with
``--record``. The slice's runs signoff-a0-6 and signoff-b0-6 stand, since
the slice and its patch are unchanged. The top's figures are compared in
the table below, from runs signoff-top-9 (release 1.4) and signoff-top-10.

=================================  ============  ============
Figure                             Release 1.4   This run
=================================  ============  ============
Setup at SS                        +42.5 ps      +44.0 ps
Hold at FF (func, shift)           +6.1, +5.7    +7.8, +7.3
Top's own cells, workload          16.05 mW      15.60 mW
Block, workload                    160.6 mW      160.2 mW
Block, fill stream                 104.6 mW      104.4 mW
Top's own cells, fill stream       6.56 mW       6.40 mW
Leakage (top's own cells)          0.114 mW      0.044 mW
Hold buffers (surplus)             2,411 (137)   2,417 (144)
Placed cells of the top            36,698        36,704
SLVT cells of the top              4,733         1,445
LVT cells of the top               3,901         1,319
RVT cells of the top               28,064        33,940
Port register skew                 19.4 ps       19.4 ps
IR drop                            1.38%         1.38%
Flat timing, setup SS, hold FF     +42.1, +5.6   +27.4, +7.2
Same, with the coupling bound      +41.5, +5.7   +24.8, +6.7
=================================  ============  ============

The project checks (``make -k checks``) passed on these layouts but the
slice's utilization, which is unchanged at 50.2%. The top's SLVT share
fell from 12.9% to 3.9% of its cells, and the whole design's from 4.3% to
2.7%. The flat timing check's worst setup is now on the path from read
port 1's reset synchronizer to ``m_axi_arvalid``, at +27.4 ps (+24.8 ps
with the bound), where release 1.4 read +42.1 ps. Sign-off reads that path
above its worst of +44.0 ps, and the difference was not traced.

5. What failed or was not checked
=================================

* The fuller sink clusters were judged at the route stage's global route
  only, where the stage stops. Their power was not measured.
* The flow's extraction still reads the wires over the slices faster than
  sign-off does. The floor covers the gap that was measured on this
  layout; it was not traced to a cause.
* The flat timing check reads the path from read port 1's reset
  synchronizer to ``m_axi_arvalid`` at least 17 ps worse than sign-off
  does. It passes the check's bar, and the difference was not traced.
* The slice, its B0 patch and the route trial's overflow were not touched
  by this run, and the slice's utilization stays at 50.2%.
