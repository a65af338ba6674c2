.. ===========================================================================
.. floorplan.rst  Slice and top floorplans, pins, grid and scan
.. ===========================================================================

=========================
Balistes-TDU floorplan
=========================

1. Slice outline
================

The slice outline is sized from the measured area of its synthesized
netlist. Every flip-flop is counted at the area of the scan flip-flop that
replaces it, the standard cells are then grown by the layout growth, and the
five SRAMs are added. The core is that area over the routed utilization
target of 52% (Balistes-TDU design specification, section 8.2).

The slice's height is not free. The top stacks four slice rows, each with a
routing channel above it, and adds a strip on the west and east edges, and
the die must be 1.4 times as tall as it is wide. With slice width ``w``,
slice height ``h``, channel ``c`` and strip ``s``::

   4 (h + c) = 1.4 (2 w + 2 s)

The width solves ``w h = core`` with ``s`` near 9 um. The width is then
rounded up to 1.728 um and the height to 0.54 um, so that slice pins stay on
the M5 tracks of the top and the slice rows keep the top's rail order. The
core stands 0.54 um inside the slice on every side.

The first derivation, from the netlist of the first synthesis, is given in
the table below.

=====================================  ===================
Quantity                               Value
=====================================  ===================
Standard cells, as synthesized         3,412.6 um2
Standard cells, with scan flip-flops   3,909.1 um2
Layout growth                          16%
SRAMs (four 256x32, one 64x21)         1,466.2 um2
Routed area                            6,000.7 um2
Core for 52%                           11,539.8 um2
Slice outline                          133.056 x 90.180 um
Slice core                             131.976 x 89.100 um
Core area                              11,759.1 um2
=====================================  ===================

The growth of 16% is the middle of the 8% to 24% that ASAP7 blocks show
from the scan netlist to routing. The outline is fixed from measured area at
RTL freeze, after which the values in the flow's plan are no longer derived.

2. Slice floorplan
==================

2.1 SRAMs
---------

The four bank SRAMs stand on the south edge of the core. Each has all its
pins on its left edge on M4, so the orientation turns the pins toward a gap
of logic. Banks 0 and 1 are mirrored (MY) with their pins to the east, and
banks 2 and 3 are in R0 with their pins to the west. The gaps between the
banks take shares of 1, 2 and 1 of the free width, because the middle gap
serves the pins of two banks. Banks 0 and 3 are flush with the west and east
core edges.

The tag SRAM stands mirrored in the north-west corner of the core, under the
request pins, with its pins to the east. The decoder is left to the placer.
On the first floorplan its registers lie around x = 91 um, east of the fill
pins (34 to 59 um) and next to the fill buffer, so the plan's decoder
position is not met yet.

Every SRAM is flush with the core edges that it touches. A row piece narrower
than 14 um beside a macro gets no tap cell, so no such piece is left.

The SRAM positions of the first floorplan are listed below.

=========  ============  ===========  =================
SRAM       Orientation   x (um)       Pins face
=========  ============  ===========  =================
Bank 0     MY            0.540        east, 24.6 um gap
Bank 1     MY            33.534       east, 49.3 um gap
Bank 2     R0            91.162       west, 49.3 um gap
Bank 3     R0            124.156      west, 24.6 um gap
Tag        MY            0.540        east
=========  ============  ===========  =================

2.2 Keep-outs
-------------

Rows are cut 2 um around every SRAM. A further 2 um band on each SRAM's pin
side is a soft blockage, which global placement leaves empty and the
legalizer may fill later. The SRAM inputs need about 50 ps of hold at every
corner, and the band holds about five hold buffers for each input.

2.3 Taps
--------

A tap cell stands at least every 25 um in every row, against the kit's limit
of 30 um, and both ends of every row piece carry one.

2.4 Utilization
---------------

The 52% target is met on the routed slice. At placement the utilization
(cells, taps and SRAMs over the core) must lie between 45% and 51%, which
leaves between 22% and 2.6% of further growth of the standard cells for the
clock tree, the hold buffers and repair after routing. The placed slice of
the first floorplan is at 47.3%, which reaches 52% with 13.6% of further
growth.

3. Slice pins
=============

Every signal pin stands on the north edge on M5, on the M5 tracks. The
groups run from west to east in the order of the top's data flow, each spread
evenly over its share of the edge, as the table below shows.

==========  =================================  ===========  ======  =============
Group       Ports                              Share        Pins    Spacing
==========  =================================  ===========  ======  =============
Request     ``req_*``, ``miss_*``,             2% to 22%    70      7 tracks
            ``inval_start``, ``idle``
Fill        ``fill_*``                         24% to 47%   131     4 tracks
Control     ``clk``, ``rst_n``, ``scan_*``     47% to 53%   11      15 tracks
Response    ``resp_*``                         55% to 98%   141     8 tracks
==========  =================================  ===========  ======  =============

The clock, reset and scan pins are in the middle of the edge. The supply pins
are the M6 straps.

4. Slice power grid
===================

The slice grid is given in the table below.

=======  ===========  ==========  =========  =================================
Layer    Direction    Width       Pitch      Use
=======  ===========  ==========  =========  =================================
M1, M2   horizontal   0.018 um    0.54 um    rails on the rows
M5       vertical     0.120 um    2.16 um    straps, over the SRAMs too
M6       horizontal   0.288 um    4.32 um    straps and supply pins
=======  ===========  ==========  =========  =================================

The rails reach the M5 straps through stacked vias. The SRAM supply pins are
M4 bars across each macro and join the M5 straps above them. The SRAM grid's
halo is 1 um, half the row cut, so that the rails next to a macro keep their
vias. No strap reaches the die edge, so the signal pins on M5 never meet one.

5. Top outline
==============

The top die holds the slices in two columns of four, all in R0. The columns
abut each other, and the south row stands on the south edge. A 9.72 um
routing channel runs above each slice row, the one above row 0 forming the
north edge. A strip runs down the west and east edges. Slice ``n`` stands in
row ``n / 2`` from the north, in the west column for even ``n``.

The top's sizes for the first floorplan are listed below.

=====================================  ===================
Quantity                               Value
=====================================  ===================
Die                                    285.120 x 399.600 um
Aspect (height over width)             1.4015
Channels                               4 x 9.720 um
West and east strips                   9.504 um each
Slice pitch                            133.056 x 99.900 um
=====================================  ===================

The channel is 18 pairs of rows, so every slice row starts on the same rail
as the top. The strip is rounded to 0.432 um, so the slices' M5 pins stay on
the top's M5 tracks, which leaves the aspect 0.1% above 1.4. Rows are cut
0.27 um above and below every slice, so that no rail of the top lies on a
slice's edge.

6. Top pins
===========

The top's ports are placed on the die edges by interface, each group spread
over its share of the edge, as the table below shows.

==========  ================================  ======  ======  ============  ======
Group       Ports                             Edge    Layer   Share         Pins
==========  ================================  ======  ======  ============  ======
Request     ``req_*``                         west    M4      55% to 95%    156
Memory      ``m_axi_*``                       west    M4      5% to 50%     201
Texel       ``tex_*``                         east    M4      5% to 95%     552
Lite        ``s_axil_*``                      north   M5      5% to 45%     112
Control     ``clk``, ``rst_n``,               north   M5      47% to 53%    4
            ``cfg_rst_n``, ``cfg_clk_en``
Scan        ``scan_en``, ``test_mode``,       north   M5      55% to 95%    74
            ``scan_in``, ``scan_out``
==========  ================================  ======  ======  ============  ======

Shares of the west and east edges count from the south.

7. Top power grid
=================

The top grid is given in the table below.

=======  ===========  ==========  =========  =================================
Layer    Direction    Width       Pitch      Use
=======  ===========  ==========  =========  =================================
M1, M2   horizontal   0.018 um    0.54 um    rails in channels and strips
M7       vertical     0.544 um    10.8 um    straps, across the slices too
M8       horizontal   1.6 um      21.6 um    mesh
M9       vertical     1.6 um      21.6 um    mesh and supply pins
=======  ===========  ==========  =========  =================================

The rails reach M7 through stacked vias, and every M7 strap that crosses a
slice joins the slice's M6 supply pins. The V6 cuts stand 0.08 um apart and
the V8 cuts 0.114 um apart, as the kit's spacing rules need. M8 and M9 carry
the extraction rules' resistance in every stage, because the kit's wire
values give them none.

8. Top logic placement
======================

The top's logic is placed by the placer, drawn by the pins and the slice pins,
with no fences. A placement with a fence for each group of the data-flow
plan, holding its registers and the logic that feeds them, split registers
from shared logic, and its global route overflowed about seven times as much
as the unfenced one. The placement stage reports the share of each group's
registers that lands in its planned area, as the table below shows for the
first floorplan.

====================================  ===============================  =========
Group                                 Planned area                     Inside
====================================  ===============================  =========
Lanes, distributor, fetch generator   west strip                       42.8%
Lane output registers                 east strip                       97.8%
Register file, clock and reset,       north channel                    9.2%
control
Crossbar inputs of row ``r``          east 120 um of channel ``r``     22.5% to
                                                                       69.0%
====================================  ===============================  =========

9. Scan
=======

Every flip-flop is swapped for its scan twin after the floorplan (DFFHQN to
SDFH of the same drive and threshold voltage). SDFH has only an inverted
output, so each chain inverts at every stage. The two reset synchronizer
flip-flops of each domain have an asynchronous reset and no scan twin, and
stay out of the chains. The clock gates keep their test enable on
``scan_en`` as the RTL connects it.

After a first global placement the flip-flops are split by x into four
chains of equal length. Each chain runs down the west half of its column
band in 5 um bands and back up the east half, so it starts and ends near the
north edge, where the scan ports are. No chain ends on the first stage of a
synchronizer. Each slice has four chains, ``scan_in[c]`` to ``scan_out[c]``.
The top has four of its own on ``scan_in[35:32]`` and ``scan_out[35:32]``,
and joins chain ``c`` of slice ``n`` to ``scan_out[4n+c]``. ``scan_en`` gets
a buffer tree with a fanout of at most 24.

The chains of the first floorplan are listed below.

=======  =====================  ==========================================
Level    Flip-flops             Chains
=======  =====================  ==========================================
Slice    6,810                  1,702, 1,703, 1,702, 1,703
Top      7,962                  1,990, 1,991, 1,990, 1,991
=======  =====================  ==========================================

10. Layers
==========

The routing layers are given in the table below.

=======  =============================  ===============================
Level    Signals                        Supply
=======  =============================  ===============================
Slice    M2 to M6 (clock M4 to M6)      M1, M2, M5, M6; pins on M6
Top      M2 to M7 (clock M4 to M7),     M1, M2, M7, M8, M9
         M7 alone over the slices
=======  =============================  ===============================

The slice's abstract closes M1 to M6 over its whole outline, so top wires
cross a slice only on M7, which runs vertically. East-west traffic at the top
uses the channels alone.

11. First trial
===============

The slice was floorplanned, gridded, swapped, placed, stitched and placed
again with timing repair. Its placed timing at the slow corner, with the
constraints' derates, uncertainty and SRAM derate and ideal clocks, has a
worst slack of +71.3 ps and no failing endpoint. The worst paths run inside
the decoder, from ``u_decoder.u_predict.value`` and the unpacker's subblock
count to ``u_decoder.u_predict``. These figures rest on the SRAMs' typical
view and are estimates. An early sign-off run of the placed slice passed the
tap rule and the constraint checks.

The top was floorplanned with an abstract of the placed slice, placed and
globally routed once. The router's derating leaves about 405 usable tracks in
a channel and 408 in a strip. Each channel and strip is judged by its
cross-sections, every 0.57 um along it, as the table below shows.

==========  ============  =====================  ===========================
Area        Peak wires    Peak over usable       Sections over usable
==========  ============  =====================  ===========================
Channel 0   350           87%                    0 of 467
Channel 1   416           103%                   12 of 467
Channel 2   490           121%                   81 of 467
Channel 3   358           88%                    0 of 467
West strip  464           114%                   125 of 702
East strip  526           129%                   252 of 702
==========  ============  =====================  ===========================

Two channels and both strips are over, against the plan's 75%, so the top
does not route on this floorplan. These figures rest on the slice abstract
and are estimates. The top's placed timing misses by 153 ps, on ``scan_en``
to the far slices, on the reset gate of ``m_axi_arvalid`` and on the fetch
generator's address product. Clock tree, detailed routing and timing after
routing were not run.
