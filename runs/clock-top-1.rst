.. ===========================================================================
.. clock-top-1.rst  Top: hold buffers at their causes, shorter clock trunk
.. ===========================================================================

==========================================================================
Run clock-top-1: hold buffers at their causes and a shorter clock trunk
==========================================================================

1. Starting point
=================

The top of release 1.1 (commit 2765e00, run release-2) carried 8,722 hold
buffers in 45,113 placed cells, and 5,142 of them lay on paths that meet the
6 ps margin without them (run hold-top-2). Its registers saw the edge
487.8 ps after ``clk`` at SS and 276.4 ps at FF. This run takes the surplus
out at its causes, shortens the trunk and orders the top's scan chains by
clock leaf. The slices, the RTL, the constraints and every locked limit are
as released.

2. Clock insertion
==================

The breakdown comes from ``make report-top-clock-insertion``, one corner a
session on the extracted final database. The release 1.1 layout gives the
parts below (ps, SS and FF).

=================================  ===============  ===============
Part                               SS               FF
=================================  ===============  ===============
``clk`` to the latest tap output   206.3 (tap 3)    124.8 (tap 3)
Taps after their delay buffers     206.3 to 248.2   121.5 to 128.6
Tap to its registers' mean         232.4 to 273.1   132.3 to 156.6
Slice pin (after the tap)          289.7 to 310.1   154.3 to 173.7
Slice's own insertion (view)       188.3 to 194.1   105.8 to 109.4
Register mean (budget reference)   486.8            273.9
=================================  ===============  ===============

The trunk to tap 3 had five stages (root, three repeaters, tap) and
312.3 um of wire, 292.5 um of it on M7, against a span of 303.6 um from the
``clk`` pin. Each M7 segment of about 100 um already arrived at 38 to 48 ps
of slew, so longer segments or larger buffers do not pay: BUFx24 in place
of BUFx16f made tap 3 21 ps later at SS in a what-if on the same wires.
The one stage beyond what the span needs was the repeater in the last
channel, which drove only the tap 3 um beside it (33.5 ps at SS). Nine
delay buffers ahead of taps 0 to 2 were sized on estimates that priced the
trunk at M5's resistance, and on the routed wires they left the taps up to
42 ps after tap 3 at SS. The tap trees take six stages and about 255 to
273 ps at SS, and five of the eight slices wait behind a delay buffer of
their own, so below the taps the tree, not the slices' insertion, sets the
arrival.

The flow now hangs the last channel's tap on the trunk and prices the trunk
on M7 while it brings the taps in step. The same table for this run:

=================================  ===============  ===============
Part                               SS               FF
=================================  ===============  ===============
``clk`` to the latest tap output   188.5 (tap 1)    110.5 (tap 3)
Trunk stages to tap 3              4                4
Delay buffers ahead of taps        5                5
Tap to its registers' mean         251.1 to 272.7   141.1 to 150.9
Slice pin (after the tap)          233.6 to 264.2   126.3 to 150.8
Register mean (budget reference)   442.3            249.5
=================================  ===============  ===============

The port registers' arrival on the top's sign-off fell from 487.8 to
441.5 ps at SS and from 276.4 to 250.1 ps at FF. The port register skew
at SS in mode ``func`` rose from 31.0 to 34.1 ps (limit 46.9 ps, 34.3 ps
worst over modes and corners against 32.0 ps). The latest port register is
lane 1's output register ``out_data[127]`` in the east strip, at 475.5 ps
against a mean of 441.5 ps. The mean moved 46 ps earlier and the lane
output branches less, because taps 0 and 1 still end 6 to 20 ps after
tap 2 at SS and the tree builder makes up for it unevenly (register spread
54.8 ps against 53.5 ps). The input ports' hold buffers fell from 1,908 to
1,680.

3. Hold repair where the wires are known
========================================

3.1 Slice outputs and other top paths
-------------------------------------

On the global routes the tree's nets read 25 to 45 ps later at SS than on
the extracted wires (``clknet_tap_1``: 35.3 fF of wire against 26.3 fF).
The tree builder gives its upper nets double spacing, and the global-route
estimate prices every wire at the default spacing. The route stage now
routes the die in detail once, extracts the clock nets, takes the other
wires out again and repairs hold on the extracted clocks and the global
routes of the data. The slices' offsets against their tap's registers at
FF (ps, slice registers less the tap's register mean) then agree with the
routed wires, as the table below shows.

==========  ==============  ===============  ===============
Slice       Global routes   Extracted clock  Routed
==========  ==============  ===============  ===============
u_slice_0   -18.0           -5.3             -5.6
u_slice_1   -20.9           -5.2             -5.6
u_slice_2   -4.5            +5.5             +5.2
u_slice_3   -11.2           +0.2             -0.1
u_slice_4   -7.7            +7.5             +7.0
u_slice_5   -11.4           +5.2             +4.9
u_slice_6   -4.8            +8.4             +8.0
u_slice_7   -5.1            +6.5             +6.2
==========  ==============  ===============  ===============

The repair on that estimate still put 2,074 buffers in, 1,710 of them on
slice outputs whose paths end 17 ps or more past the margin on the final
wires. The cause of that gap on the data side was not traced. The
recovery stage below takes those buffers out.

3.2 Scan
--------

After the tree each of the top's four chains is ordered by clock leaf: the
leaves are visited by a nearest-neighbour walk over their centres from the
chain's input to its output, improved by 2-opt, and the flops within a
leaf from the previous flop on. Each chain keeps its flops and its ends,
and no chain ends on a synchronizer's first stage.

==========  ======  ======  ======================  ===================
Chain       Flops   Leaves  Leaf crossings          Stitch wire (um)
==========  ======  ======  ======================  ===================
32          1,928   153     1,070 to 152            3,583 to 5,498
33          1,929   141     930 to 140              4,541 to 6,111
34          1,928   120     803 to 119              5,288 to 5,772
35          1,929   103     819 to 102              4,917 to 6,114
==========  ======  ======  ======================  ===================

The first try connected every hop straight to the previous flop's ``QN``.
Functional nets then carried scan wires of up to 89 um, setup on the global
routes fell to -58.5 ps, and the route stage's setup repair resized 6,734
cells and took the overflow from 1,140 to 3,116 tracks, over the stage's
limit. The 75 hops over 20 um now get a buffer beside their driver.

3.3 Recovery stage
------------------

A new stage on the routed database (``flow/top/recover.tcl``) takes out
every hold buffer whose worst hold path, at SS and FF together, meets the
margin with 2 ps to spare once all hold buffers on it are taken off. It
routes the changed nets with the incremental global route and the detailed
router, extracts, and keeps the change only if hold at SS and FF and setup
at SS still hold; otherwise it repairs hold once more or takes the change
back. The flow's constraints leave ``scan_en`` and ``test_mode`` free, so
both modes are timed together. On this layout::

   recover: 4117 hold buffers, 1994 surplus
   recover: before, setup SS 24.8 FF 200.9 ps, hold SS 25.2 FF 7.8 ps
   recover: removed 1994, setup SS 24.9 FF 201.0 ps, hold SS 15.3 FF 7.8 ps
   recover: kept

Of the 4,117 buffers before recovery, 645 came from the routed repair's own
padding of 974 ends that already met the margin. Turning that padding off
(``-hold_missed_only``) was tried and lost: the first routed round was taken
back at -63 ps of setup, so the padding stays and the recovery stage takes
it out.

3.4 Hold buffers by group
-------------------------

The hold report (``make report-top-hold-buffers``) gives the groups below,
release 1.1 (run hold-top-2) against this layout.

==========================  ==================  ==================
Group                       Buffers, surplus    Buffers, surplus
                            release 1.1         this run
==========================  ==================  ==================
Input ports                 1,908, 48           1,680, 24
Slice outputs into the top  2,969, 2,969        43, 37
Scan                        2,880, 1,239        358, 42
Synchronizers and resets    36, 10              20, 0
Other                       929, 876            22, 4
Total                       8,722, 5,142        2,123, 107
From the tree stage         2,428               1,348
From the route stage        6,294               775
==========================  ==================  ==================

The least buffered path is at +13.0 ps at FF (release 1.1: +9.2 ps).
483 of 504 input port paths and 131 of 170 shift paths are short without
their buffers and keep them.

4. Global route
===============

The route trial on the placed top (``check-top-groute``) was run again and
reads 1,187 tracks, as before, since the placed top is unchanged. The route
stage's own global route after the clock tree now reads 1,208 tracks
(1,191 away from slice edges) and 1,185 after its setup repair, against
918 and 1,126 in release 1.1: the longer scan stitch and its buffers add to
the east strip. Detailed routing closes them with no violation. This is the
fourth attempt in ``route_trial``.

5. Before and after
===================

The top's figures of release 1.1 (run release-2) and of this layout are
compared below. Sign-off figures come from run signoff-top-7 (the top's
sign-off with ``--record`` on this layout).

======================================  ===============  ===============
Figure                                  release 1.1      this run
======================================  ===============  ===============
Hold buffers (tree + route)             2,428 + 6,294    1,348 + 775
Surplus hold buffers                    5,142            107
Placed cells                            45,113           38,301
Leakage power, TT                       74.4 uW          76.0 uW
Total power, TT (workload)              259.5 mW         258.9 mW
Setup, SS, top sign-off                 +5.7 ps          +36.3 ps
Hold, FF, top sign-off                  +7.14 ps         +7.07 ps
Flat setup with bound, SS, func         +2.2 ps          +9.3 ps
Flat hold with bound, FF, shift         +1.3 ps          +6.3 ps
Port registers' arrival, SS / FF        487.8 / 276.4    441.5 / 250.1
Port register skew, SS (limit 46.9)     31.0 ps          34.1 ps
Global-route overflow, route stage      918              1,208
Wire length                             731,059 um       730,267 um
DRC violations                          0                0
Static drop, VDD                        2.32%            2.32%
======================================  ===============  ===============

The top and the B0 top were signed off on this layout with ``--record``,
which wrote their figures into ``runs/signoff.csv``::

   SIGNOFF PASS tdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tdu_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   port_skew/func/SS/core_clk: 0.03407 ns (at most 0.0469),
        u_resp_xbar.g_lane[1].out_data[127]$_DFF_P_/CLK at 0.4755, mean 0.4415
   drop/VDD: 2.3197 % (at most 2.5), 16.2 mV at u_slice_1 (204.336, 336.264)
   drop/VSS: 1.9324 % (at most 2.5), 13.5 mV at u_slice_7 (204.366, 42.66)
   total: 258.9 mW on the run test=workload, mode func, corner TT

The B0 top's frozen check found 0 changes of ports, netlist and logic
against the A0 top. The project checks ran on the same runs and passed:
scan shift of both steppings (36 of 36 chains each), four-state runs, SLVT
share (top 9.8%), flat timing with and without the coupling bound, the
top's cell drop (1.32% VDD, 0.86% VSS) and the slice's utilization.

6. Not done or not checked
==========================

- Hold at FF on the top's sign-off is 0.07 ps below release 1.1's
  (+7.07 against +7.14 ps), on a path between two lane output registers
  in the east strip (``g_lane[1].out_data[47]`` to
  ``g_lane[3].out_data[45]``), above the route stage's 6 ps margin.
- The tap trees were not changed. They take about 255 to 273 ps at SS
  below the taps, and five slices still wait behind delay buffers, so a
  shallower tree is the next place to take insertion out.
- The taps are still 6 to 20 ps apart at SS after their delay buffers,
  which costs port register skew (34.1 ps against 31.0 ps).
- Leakage at TT rose from 74.4 to 76.0 uW although 6,604 hold buffers
  went. The layout has 367 more LVT cells and 409 fewer SLVT cells outside
  the hold buffers, from the route stage's setup repair on the new
  estimates. Which cells carry the difference was not traced. Total power
  fell from 259.5 to 258.9 mW, of which the eight slices take 244.5 mW
  (their 40 SRAMs 68.8 mW of that, at the specification's figures).
- Why the repair on the extracted clocks still saw 1,710 slice-output
  buffers as needed was not traced. The recovery stage removes them.
- The scan stitch wire grew by 28% (18,329 to 23,495 um).
