.. ===========================================================================
.. util-1.rst  Slice outline at 52% utilization after the clock gating
.. ===========================================================================

================================================================
Run util-1: slice outline at 52% utilization after clock gating
================================================================

1. Starting point
=================

Release 1.4.1 (commit 4a54d3e, run record release-6) routes the slice at
50.2% of its core (5,610.1 of 11,173.5 um2, ``make check-utilization``)
against the specification's 52% (Balistes-TDU design specification,
section 8.2). The outline, 129.600 x 88.020 um, was fixed from the routed
area of RTL freeze (5,858.0 um2). The clock gating of release 1.4 then
took the load multiplexers of 6,556 flip-flops out of the netlist, and the
chains ordered against clock skew took 1,872 hold buffers out of the
layout, so the same core now holds 4.2% less area.

The floorplan document fixes the outline from measured area: the largest
core on the slice grids that the routed area fills to 52%, with four slice
rows and their 9.72 um channels 1.4 times as tall as two columns and their
strips, and the strips between 8 and 10 um. This run applies that rule to
the routed area of release 1.4.1 and lays out both levels on the smaller
outline, to learn whether the outline can follow the new area.

Every layout below ran in a copy of commit 306d9be outside the working
checkout, with the synthesized netlists of release 1.4.1 and with the plan
values named in each attempt changed. Nothing of it is committed: the
release layout, flow and plan are unchanged. Each slice layout ran the
whole slice flow, each top layout the whole top flow on that slice.

2. Attempts
===========

Attempt 1: the floorplan rule as it stands, with the routed area of
release 1.4.1 (5,610.1 um2, so a core of at most 10,788.7 um2). It chose
127.872 x 85.860 um, a core of 10,749.4 um2, strips of 8.640 um. The slice
routed with no violation, but its routed area came to 5,585.3 um2, 51.96%
of the core: 4.5 um2 short. On the smaller core the repairs placed fewer
buffers.

Attempt 2: the next smaller core on the grids that the rule admits,
126.144 x 85.320 um (10,535.4 um2, strips 9.504 um, top 271.296 x
380.160 um). The slice routed at 53.2% with no violation, setup at SS
+49.7 ps in the flow. The top's route trial (``make check-top-groute``)
left 3,777 tracks over the router's adjusted capacity (release 1.4.1:
1,443), with the east strip at 100% of its usable tracks and one track
over; the route stage's global route left 3,943, over the stage's limit of
2,000, and the stage stopped before detailed routing. The east strip, which
holds the lane output registers, their select logic and the texel pins,
is 0.432 um narrower here than in release 1.4.1.

Attempt 3: the strips kept at their release width. The strip is taken as
the widest on its 0.432 um grid, at most 10 um, that keeps the aspect
within the plan's 0.005 of 1.4 (the floorplan rule rounds the strip that
gives exactly 1.4 down to its grid), and at least 9.9 um, since attempt 2 filled the
east strip. The rule then chose 126.144 x 85.860 um, a core of
10,602.9 um2, strips of 9.936 um, and a top of 272.160 x 382.320 um
(aspect 1.4048; release 1.4.1: 279.072 x 390.960 um). The placed window
of the floorplan check went from 51% to 52%, since the slice placed at
51.6%.

- Slice. With the banks raised as in release 1.4.1, the global route left
  6 tracks over in single cells at the south-west corner of bank 2, beside
  the middle gap's pin wires, over the stage's allowance of 4. With the
  banks one router cell higher (bank raise 1.62 um) it routed, but the
  tree builder made a deeper tree, 761 cells against 564, and the mean
  insertion at SS rose from 220.5 to 273.7 ps. With the banks as before
  and an allowance of 8 tracks, the detailed router closed the 6 tracks:
  the slice routed with no violation at 52.7% (5,584.9 of 10,602.9 um2,
  ``make check-utilization`` PASS), setup at SS +54.9 ps in the flow,
  566 tree cells at a mean insertion of 229.9 ps, 521 hold buffers. Its
  sign-off in the copy (no lock there, no ``--record``) passed every item
  but the record comparison, whose recorded outline and setup figures it
  changes: setup at SS +62.0 ps, hold at FF +6.8 ps, 18.23 mW (release
  1.4.1: +88.2 ps, +6.6 ps, 18.07 mW).
- Stepping B0 on it. The existing patch scripts bound the patch to 143
  spares with no cell added, removed, moved or resized, 9.7 um from where
  the cells are wanted on average (release 1.4.1: 142 spares, 6.2 um).
  Setup at SS +1.5 ps in the flow (release 1.4.1: +30.8 ps), on the
  unpacker's subblock register into the predictor; not signed off.
- Top on the deeper slice tree. Route trial 2,341 tracks, route stage
  2,361 (the stage's limit lifted to 3,000 for the trial); detailed
  routing closed with no violation; setup at SS +8.9 ps in the flow. The
  tap trees followed the slices' later insertion, and the port registers'
  mean arrival at SS rose from 461.1 to 539.4 ps.
- Top on the slice above. Route trial 2,907 tracks (east strip 99%,
  channel 1 at 78% against the plan's 75%, its M6 at 99 of 90 tracks),
  route stage 2,820; detailed routing closed with no violation; setup at
  SS +15.4 ps in the flow (release 1.4.1: +35.1 ps). Its sign-off in the
  copy, items slack, electrical, power, ir and clocks only, passed them:
  setup at SS +19.2 ps, hold at FF +7.4 ps, 160.24 mW. Flat timing
  (``make check-flat-timing`` on that sign-off) failed in mode func at
  SS: +19.2 ps without the coupling bound and -13.3 ps with it, against
  the bar of +3 ps (release 1.4.1: +27.4 and +24.8 ps). The six ends
  short of the bar are all in the response crossbar: inputs 2, 4 and 6
  into lane 0's and lane 2's output clock gates and error flag.

3. Diagnosis
============

The worst path of attempt 3's top runs from ``u_resp_xbar.g_input[4].
held_entry[138]``, in channel 1 at x = 131 um, into the east strip, north
to lane 0's arbiter logic near y = 349 um, and south to the gate copy
``u_resp_xbar.g_lane[0].u_out_gate.u_icg`` at y = 85 um, with its cone
placed in two groups and crossing between them twice. The same gate and
arbiter stand at the same places in release 1.4.1, where the path kept
60.7 ps in sign-off. The cells are SLVT already, so the final stage's
threshold swaps cannot recover it, and the bound adds 32.5 ps along the
long wires. What differs is the room: the slices keep the top's channel
and strip widths, which stand at their limits (channels 9.72 um, the
largest even number of rows under 10 um; strips 9.936 um, the largest on
their grid under 10 um), so a core 5.1% smaller makes the top 4.6%
smaller, 17,406 against 17,847 um2 outside the slices, for the same
36,700 cells. The east strip and channel 1 then run at 99% and 78%, the
router reads 1,000 to 1,500 more tracks over, and the crossbar's cones
spread.

No outline meets 52% and keeps the top's room. The aspect ties the
slice's height to its width, and the channels and strips cannot widen.

4. Result
=========

=========================  ===============  =======================  ===================
Figure                     Release 1.4.1    Attempt 3                Bar
=========================  ===============  =======================  ===================
Slice outline (um)         129.600x88.020   126.144x85.860
Slice routed utilization   50.2%            52.7%                    52%
Slice setup SS, sign-off   +88.2 ps         +62.0 ps (copy)          +40 ps
Slice hold FF, sign-off    +6.6 ps          +6.8 ps (copy)           +6 ps
B0 setup SS, flow          +30.8 ps         +1.5 ps                  0 ps
Top outline (um)           279.072x390.960  272.160x382.320
Top route trial            1,443            2,907
Top route stage            1,721            2,820                    2,000 (stage stop)
Top setup SS, sign-off     +44.0 ps         +19.2 ps (partial)       +30 ps
Flat setup SS with bound   +24.8 ps         -13.3 ps                 +3 ps
Block power, workload TT   160.2 mW         160.24 mW (partial)      236 mW
=========================  ===============  =======================  ===================

The three attempts miss: the first the target itself, the second the
route stage, the third the top's setup bar of +30 ps and the flat timing
check. The slice outline stays at 129.600 x 88.020 um, and the release
layout is unchanged. The slice utilization stays listed as pending with
its figure (50.2%) and this cause. A smaller slice outline needs room at
the top that the channel and strip limits do not give: either a top whose
crossbar takes less of the east strip, or wider strips.
