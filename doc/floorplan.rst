.. ===========================================================================
.. floorplan.rst  Slice and top floorplans, pins, grid and scan
.. ===========================================================================

=========================
Balistes-TDU floorplan
=========================

1. Slice outline
================

The slice outline is fixed from the measured area of the slice at RTL
freeze: the standard cells, tap cells and SRAMs of the routed slice of run
signoff-a0-2, which was laid out on a larger first outline. The core may be
at most that area over the routed utilization target of 52% (Balistes-TDU
design specification, section 8.2).

The slice's height is not free. The top stacks four slice rows, each with a
routing channel above it, and adds a strip on the west and east edges, and
the die must be 1.4 times as tall as it is wide. With slice width ``w``,
slice height ``h``, channel ``c`` and strip ``s``::

   4 (h + c) = 1.4 (2 w + 2 s)

The width is a multiple of 1.728 um and the height of 0.54 um, so that slice
pins stay on the M5 tracks of the top and the slice rows keep the top's rail
order. The strip is a multiple of 0.432 um between 8 and 10 um. The core
stands 0.54 um inside the slice on every side. The floorplan script searches
these grids for the largest core that does not pass the limit, with the
strip in range and the aspect within 0.005 of 1.4.

The derivation at RTL freeze is given in the table below.

=====================================  ===================
Quantity                               Value
=====================================  ===================
Standard cells and taps, routed        4,391.8 um2
SRAMs (four 256x32, one 64x21)         1,466.2 um2
Routed area                            5,858.0 um2
Core limit for 52%                     11,265.4 um2
Slice outline                          129.600 x 88.020 um
Slice core                             128.520 x 86.940 um
Core area                              11,173.5 um2
Top strip                              9.936 um
=====================================  ===================

The first outline (133.056 x 90.180 um) was sized before RTL freeze from the
first synthesis, with an estimated growth of 16% from the scan netlist to
routing. On it the routed slice reached only 49.8%. On the outline above,
the routed slice holds 52.9% (run route-4).

2. Slice floorplan
==================

2.1 SRAMs
---------

The four bank SRAMs stand in a row at the south edge of the core. Each has
all its pins on its left edge on M4, so the orientation turns the pins toward
a gap of logic. Banks 0 and 1 are mirrored (MY) with their pins to the east,
and banks 2 and 3 are in R0 with their pins to the west. The gaps between
the banks take shares of 1, 2 and 1 of the free width, because the middle gap
serves the pins of two banks. Banks 0 and 3 are flush with the west and east
core edges.

The banks close M1 to M4, so the slice's horizontal wires (M2 and M4) cross
the bank row only above or below it. The banks therefore stand at least
1.08 um above the core's south edge, and their top edge is raised to the
next boundary of the global router's 0.57 um cells. A gcell cut by a bank's
top edge had kept too few tracks for the wires that turn round the bank's
corner (section 2.4).

The tag SRAM stands mirrored in the north-west corner of the core, under the
request pins, with its pins to the east. The decoder is left to the placer.
On the first floorplan its registers lie around x = 91 um, east of the fill
pins (34 to 59 um) and next to the fill buffer, so the plan's decoder
position is not met yet.

Every SRAM is flush with the core edges that it touches. A row piece narrower
than 14 um beside a macro gets no tap cell, so no such piece is left.

The SRAM positions are listed below (run route-4).

=========  ============  ==================  =================
SRAM       Orientation   x, y (um)           Pins face
=========  ============  ==================  =================
Bank 0     MY            0.540, 1.920        east, 23.8 um gap
Bank 1     MY            32.670, 1.920       east, 47.5 um gap
Bank 2     R0            88.570, 1.920       west, 47.5 um gap
Bank 3     R0            120.700, 1.920      west, 23.8 um gap
Tag        MY            0.540, 76.320       east
=========  ============  ==================  =================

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

The 52% target was met on the routed slice up to release 1.3 (52.9% in run
route-4, placed at 50.1%). At placement the utilization (cells, taps and
SRAMs over the core) must lie between 45% and 51%, which leaves between 22%
and 2.6% of further growth of the standard cells for the clock tree, the
hold buffers and repair after routing.

Since release 1.4 the routed slice fills 50.2% of this outline: the clock
gating took the load multiplexers of 6,556 flip-flops out of the netlist and
the scan chains ordered against the clock tree took 1,872 hold buffers out
(run record power-1). Three smaller outlines were laid out at both levels
and missed (run record util-1). The floorplan rule applied to the routed
area of release 1.4.1 gave 127.872 x 85.860 um, which routed at 51.96%. The
next core on the grids met 52% but narrowed the top's strips to 9.504 um,
and the top's route stage stopped over its overflow limit. Strips kept at
9.936 um gave 126.144 x 85.860 um: the slice routed at 52.7%, but the top,
4.6% smaller for the same cells, lost the response crossbar's setup margin
(+19.2 ps in its sign-off, -13.3 ps in flat timing with the coupling bound).
The channels (9.72 um) and strips (9.936 um) are the widest that their grids
allow under 10 um, so the top cannot keep its room round smaller slices, and
the outline stays as fixed at RTL freeze.

At this outline the global route first left one to four tracks over the
router's adjusted capacity, always beside bank 2, where the wires from the
middle gap to the gap between banks 2 and 3 turn round the bank. Raising the
banks to a boundary of the router's cells, 1.38 um above the core edge, and
spreading the cells of such nets by routability-driven placement left none
(section 2.1).

2.5 Spare cells
---------------

The slice carries 336 spare cells and 71 ties (integration notes, section
9). A dense group of 216 stands on a 1.3 um grid round the middle of the
unpacker's pointer, shifter pointer and subblock registers, where stepping
B0 lands. Clusters of three, each with its own tie, stand beside every k-th
register of the tag and miss unit, the bank write queues and the predictor,
40 spares to a unit. The spares are placed after scan stitching and held
fixed through the incremental global placement. With them, the placed slice
is at 50.5% and the routed slice at 52.9% (run spares-1).

Clock gates keep three free sites on each side while they are legalized
at placement. Without that, the miss queue's 32 clock gates and their leaf
buffers stood side by side west of the tag SRAM, and their double-spaced
clock wires left the global route one track short on M4 once the spares
were in. Before the clock tree each gate is centred on the registers that
it clocks and legalized again with one free site on each side. The gates
in front of the SRAMs stay where placement put them, away from the macros'
pin wires.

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

The tag SRAM draws about four times a bank's current for its area, and the
core straps left only two VDD straps on its 5.5 um width. It therefore has
M5 straps of its own at 1.08 um (0.12 um wide, five of each net), which
replace the core straps over it and its halo. The slice's worst static drop
fell from 0.524% to 0.275% (run signoff-a0-1).

Cells keep one free site on each side while the placement stage legalizes
them, so that the miss queue's muxes between the first two banks leave the
global route a track on M3.

5. Top outline
==============

The top die holds the slices in two columns of four, all in R0. The columns
abut each other, and the south row stands on the south edge. A 9.72 um
routing channel runs above each slice row, the one above row 0 forming the
north edge. A strip runs down the west and east edges. Slice ``n`` stands in
row ``n / 2`` from the north, in the west column for even ``n``.

The top's sizes, which follow from the slice outline of section 1, are
listed below.

=====================================  ===================
Quantity                               Value
=====================================  ===================
Die                                    279.072 x 390.960 um
Die area                               109,106 um2
Aspect (height over width)             1.4009
Channels                               4 x 9.720 um
West and east strips                   9.936 um each
Slice pitch                            129.600 x 97.740 um
=====================================  ===================

The channel is 18 pairs of rows, so every slice row starts on the same rail
as the top. The strip is rounded to 0.432 um, so the slices' M5 pins stay on
the top's M5 tracks, which leaves the aspect 0.1% above 1.4. Rows are cut
0.27 um above and below every slice, so that no rail of the top lies on a
slice's edge.

6. Top pins
===========

The top's ports are placed on the die edges by interface, each group spread
over its share of the edge, as the table below shows. Shares of the west and
east edges count from the south.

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

The request pins run lane by lane, each lane in the order valid, ready, tag,
descriptor, block x, block y, texel x, texel y, so that a lane's skid buffer
sits in one stretch of the west strip.

The texel pins run bit by bit from south to north, with the four lanes of
one bit side by side: data bits 0 to 63, valid, error, tag bits 0 to 7, then
data bits 64 to 127. Every lane output bit needs the same bit of all eight
crossbar inputs, so this order sends each bit of a slice's response to one
place on the edge instead of four. The pins are spread evenly over the
group's share of the edge, one every 0.63 um.

7. Top power grid
=================

The top grid is given in the table below.

=======  ===========  ==========  =========  =================================
Layer    Direction    Width       Pitch      Use
=======  ===========  ==========  =========  =================================
M1, M2   horizontal   0.018 um    0.54 um    rails in channels and strips
M7       vertical     0.544 um    10.8 um    straps over the whole die
M8       horizontal   2.0 um      10.8 um    mesh
M9       vertical     2.0 um      10.8 um    mesh and supply pins
=======  ===========  ==========  =========  =================================

The rails reach M7 through stacked vias. The same M7 straps cross the slices
and join their M6 supply pins wherever they cross them. The slice grid adds
no M7 straps of its own: a second set, offset from the first by the strip,
had taken a quarter of M7 over the slices, which the north-south wires need.
One VDD and VSS pair every 10.8 um leaves 92% of the M7 tracks free. The V6
cuts stand 0.08 um apart, in the slices' connections and in the rails'
stacks alike, and the V8 cuts 0.114 um apart, as the kit's spacing rules
need. The rail on the north edge rises through stacks whose M5 pads reach
the edge, so a signal pin that stands within 0.1 um of one moves along the
edge by whole M5 tracks (six pins in run route-top-3). M8 and M9 carry the
extraction rules' resistance in every stage, because the kit's wire values
give them none.

M8 and M9 carry only supply, so their straps take the widest width that M8
allows at a quarter of the bump pitch. With 1.6 um straps at 21.6 um the
static drop read 3.12% at the slice nodes (run signoff-top-2), and with the
present mesh it reads 2.32%, against the top's share of 2.5% (run
signoff-top-3). Each rail's bumps stand on a 43.2 um grid at crossings of
its own M8 and M9 straps, the VSS grid offset from the VDD grid by about half
the bump pitch, and each bump feeds its M9 strap at three points 6 um apart.
The sign-off's feed points are generated from the laid grid by ``make
bump-sources`` and checked against it before every sign-off.

8. Top logic placement
======================

8.1 Crossbar inputs
-------------------

The four entries of each crossbar input (the head and three queue entries,
556 flip-flops) are placed in the channel above their slice, directly under
the slice's response pins. They fill columns of 26 rows from the channel
floor upward at a density of 0.5, in the order of the pins, so that each
bit's entries sit together and the response travels no further along the
channel than its own pins. The inputs of the west slices therefore stand in
the west column (x = 81 to 140 um) and those of the east slices at the east
end of the channel (x = 213 to 272 um).

Placing only the head registers at the channel's east end was tried first.
The queue entries then stayed by the slice pins, and both the raw response
and the queue output ran the length of the east half, so the channels got
worse.

8.2 Lane outputs
----------------

Each lane output register and its private select logic (the part of the
8-to-1 select that feeds that register and nothing else, six cells) form a
cluster. The clusters stand in the east strip, two side by side in slots
4.05 um wide and four rows high, each level with its texel pin to within
one slot. A slice's response bit leaves its crossbar input on M7, runs north
or south over the east column and turns east on M6 over the slice at the
height of its clusters. The strip carries only the short wires inside a
cluster and to the pins. The cluster cells are fixed with the orientation of
their row, so that the legalizer leaves them in the strip.

The lanes' round-robin state (the ``above`` registers) stands at the east
end of the lane's own channel. Left free, the four arbiters gathered at the
middle of the strip, where their select trees met the crossbar's wires.

8.3 Fill bus
------------

One register drives each bit of the fill bus to all eight slices. Two
buffers, one over each column's pin of that bit, stand in channel 1 (bits
0 to 63) or channel 2 (bits 64 to 127) and reach the four slices of their
column on M7, so each bit crosses the column boundary once and no slice is
more than two rows from its buffer. Without the placed buffers, repair
buffered each bit again in every row, and the shared bus crossed the
boundary in every channel.

8.4 Other logic
---------------

The lanes, the request distributor, the fetch generator, the register file,
clock and reset and control are placed by the placer, drawn by their pins
and the slice pins. Cells placed by hand are fixed through global placement
and released before repair, which resizes them, so the legalizer moves them
only as far as it must. The incremental global placement is driven by
density alone. Driven by timing, it had buffered the long wires over the
slices and added two thirds of the logic's area, mostly in the channels.

8.5 Spare cells
---------------

The top carries 45 spare cells in each of four units: the request
distributor, the response crossbar's input registers in the row channels,
the fetch generator and the AXI4-Lite registers. They stand in clusters of
three beside the unit's registers as the incremental placement left them,
and the legalizer makes room for them. None stands within 40 um of the east
strip, where the route trial overflows beside slice row 1. Placed ahead of
the incremental placement, they had moved the crossbar's repeaters, and the
route stage's global route read 2,253 tracks over its capacity against 1,551
for the same flow without spares (run spares-1).

9. Scan
=======

Every flip-flop is swapped for its scan twin after the floorplan (DFFHQN to
SDFH of the same drive and threshold voltage). SDFH has only an inverted
output, so each chain inverts at every stage. The flip-flops with an
asynchronous reset have no scan twin and stay out of the chains. These are
the reset synchronizers, the reset pipeline stages and the release copies
of the port groups at the top (21 flip-flops), and the reset port register
of the slice. The clock gates keep their test enable on ``scan_en`` as the
RTL connects it.

After a first global placement the flip-flops are split by x into four
chains of equal length. Each chain runs down the west half of its column
band in 5 um bands and back up the east half, so it starts and ends near the
north edge, where the scan ports are. No chain ends on the first stage of a
synchronizer. Each slice has four chains, ``scan_in[c]`` to ``scan_out[c]``.
The top has four of its own on ``scan_in[35:32]`` and ``scan_out[35:32]``.
``scan_en`` gets a buffer tree with a fanout of at most 24.

Once the clock tree is built, each of the top's four chains is ordered
again by clock leaf, keeping its flip-flops and its ends. The leaves are
visited in a short walk from the chain's input to its output, and the
flip-flops of a leaf one after another, so that a shift path mostly stays
under one leaf net. A hop longer than 20 um gets a buffer beside the
flip-flop that drives it. In run clock-top-1 this took the top's chains
from 3,622 leaf crossings to 513 and their hold buffers from 2,880 to 358.

The slice's chains are walked again after its tree as well, from
flip-flop to flip-flop at the FF corner's clock arrivals. A hop costs its
length plus 2 um for each ps by which its capture edge comes more than
10 ps after its launch edge, and hops over 20 um get a buffer. Each chain
keeps its flip-flops, its length and its ends. Visiting the leaves in
turn, as the top does, doubled the slice's shift wire and left its global
route five tracks short, so the slice trades some leaf crossings for
wire. In run power-1 this took the slice's hold buffers on shift paths
from 1,739 to 119.

The top joins chain ``c`` of slice ``n`` to ``scan_in[4n+c]`` and, through
one terminal flip-flop of its own, to ``scan_out[4n+c]``. The terminal
flip-flop (``scan_terminal_<port>``, ``SDFHx1_ASAP7_75t_R``) takes the
slice's chain end on both ``SI`` and ``D``, so it samples that end in every
cycle of either mode. Its ``SE`` is on ``scan_en`` and its clock on the
top's core clock net, so the tree builder balances it with the other
flip-flops of the top. Its ``QN`` drives the port through the port buffer.
Each joined chain therefore gains one stage and one inversion, which the
scan shift check reads from the netlist. The terminal flip-flops are placed
in the top row of the north channel under their ports, held through global
placement and then legalized with the other cells placed by hand.

The terminal stage is needed because the path from a slice's last
flip-flop to ``scan_out`` would hold two budgets in one cycle. The slice may
take 938 - 30 - 400 = 508 ps to its output pin, and the port must be reached
within 938 - 30 - 375 = 533 ps, which leaves 25 ps for up to 310 um of wire
from a lower row to the north edge. With the flip-flop at the port the
slice's chain end is an ordinary path from a slice output to a top register,
with the slice's whole outside budget for the wire, and the path from the
flip-flop to its port takes about 130 ps.

The chains of the current netlists are listed below.

=============  =====================  ==========================================
Chains         Flip-flops             Length
=============  =====================  ==========================================
Slice          6,810                  1,702, 1,703, 1,702, 1,703
Top            8,098                  2,024, 2,025, 2,024, 2,025
Joined         32 x (slice chain      1,703, 1,704, 1,703, 1,704 for every
               + 1)                   slice
=============  =====================  ==========================================

10. Layers
==========

The routing layers are given in the table below.

=======  =============================  ===============================
Level    Signals                        Supply
=======  =============================  ===============================
Slice    M2 to M5 (clock M4 to M5)      M1, M2, M5, M6; pins on M6
Top      M2 to M7 (clock M4 to M7),     M1, M2, M7, M8, M9
         M6 and M7 over the slices
=======  =============================  ===============================

The slice's abstract closes M1 to M5 over its whole outline and leaves M6
open between the supply straps, which it lists as the supply pins. Top wires
cross a slice east to west on M6 and north to south on M7. A VDD and VSS
pair takes 0.672 um of every 4.32 um on M6, which leaves about 870 usable
horizontal tracks over a slice row, against about 405 in a channel. The
slice's views stage fails if any signal shape of the slice stands on M6.

With M6 given to the supply, M2 and M4 carry all the slice's horizontal
wire. The router holds back 0.15 of them instead of 0.25, and the slice
routes with no violation. Global route overflow in the slice is judged away
from the SRAM edges, because a gcell cut by a bank's corner keeps only a
sliver of its tracks.

11. Trials
==========

The slice was floorplanned, gridded, swapped, placed, stitched and placed
again with timing repair. Its placed timing at the slow corner, with the
constraints' derates, uncertainty and SRAM derate and ideal clocks, has a
worst slack of +71.3 ps and no failing endpoint. The worst paths run inside
the decoder, from ``u_decoder.u_predict.value`` and the unpacker's subblock
count to ``u_decoder.u_predict``. These figures rest on the SRAMs' typical
view and are estimates. An early sign-off run of the placed slice passed the
tap rule and the constraint checks.

11.1 Top route trials
---------------------

The top is placed with an abstract of the placed slice and globally routed.
The router holds back 25% of every layer, which leaves about 405 usable
tracks in a channel and 408 in a strip. Each channel and strip is judged by
its cross-sections, every 0.57 um along it. The plan asks for no section
over the usable tracks in any channel or strip, and at most 75% of them in a
channel. The M7 corridors over the outer 40 um of each column are reported
beside the strips and have no limit of their own.

The table below gives the peak use of each area on the first floorplan and
on the second, both from the same netlist.

==============  ==================  ==================
Area            First floorplan     Second floorplan
==============  ==================  ==================
Channel 0       85%                 114%
Channel 1       99%                 136%
Channel 2       130%                137%
Channel 3       86%                 114%
West strip      111%                116%
East strip      130%                44%
West corridor   not measured        42%
East corridor   not measured        54%
Router total    84,582 tracks       64,100 tracks
==============  ==================  ==================

The second floorplan takes the north-south traffic of the response crossbar
out of the east strip, where it was 130% of the usable tracks, and moves the
crossbar's select logic into the channels, which were already nearly full.
Across the router's layers, the overflow on the vertical layers M3, M5 and M7
fell from 44,700 to 5,800 tracks and that on the horizontal layers M2, M4
and M6 rose from 39,800 to 58,300.

Neither floorplan meets the plan, and the channels cannot. A channel carries
across the column boundary the west slice's response (141 wires), the east
slice's request (41), miss (27) and fill (131), and their flow control (3),
343 wires before any local wire, against 304 at 75%. The response crossbar
needs every bit of all eight slice responses in the band of that bit's
texel pins, so at least 556 wires cross the middle of the die between the
rows, and these can reach a strip only through a channel. The cells that
must stand in the channels (the crossbar inputs, 4,448 flip-flops, and the
select logic) and the rest of the top's logic fill 35% to 58% of them.

Two changes of the RTL were tried on copies, with the second floorplan, as
the table below shows. Two entries at each crossbar input are the count of
the plan's hit path. One fill bus for each pair of rows is the plan's fill
bus, which drops to the second row on M7.

==============================  ============  ==========  ===============
Netlist                         Channels      Strips      Router total
==============================  ============  ==========  ===============
As built                        114% to 137%  116%, 44%   64,100 tracks
Two crossbar input entries      101% to 113%  117%, 47%   30,158 tracks
Two entries, fill bus per       99% to 114%   110%, 46%   30,425 tracks
pair of rows
==============================  ============  ==========  ===============

The smaller crossbar input halves the router's overflow but leaves three or
four channels over their tracks and the west strip at 110% to 117%. No trial reached
the plan's 75% in a channel. These figures rest on the slice abstract and
are estimates.

11.2 Third floorplan
--------------------

The third floorplan opens M6 over the slices (section 10), drives the fill
bus from one register through placed buffers (section 8.3) and puts the
lane outputs in the east strip (section 8.2). The table below gives the
route trial at each step, all with the abstract and views of the slice
routed on M2 to M5 except the first two rows, whose slice still closed M6.

=========================================  ============  ============  =============
Step                                       Channels      Strips        Router total
=========================================  ============  ============  =============
One fill register, second floorplan        112% to 138%  107%, 42%     47,898 tracks
Fill buffers placed, lane outputs in the   77% to 95%    104%, 129%    57,281 tracks
east strip
M6 open over the slices                    60% to 85%    87%, 96%      2,483 tracks
Placement by density, arbiters in their    59% to 71%    54%, 100%     2,706 tracks
channels, rows short of the slices, port
buffers (run groute-7)
=========================================  ============  ============  =============

In run groute-7 no channel or strip section is over its usable tracks, and
every channel is under the plan's 75%. The router still counts 2,706 tracks
over its adjusted capacity, all at the east strip's west edge beside slice
row 1, where the crossbar's wires turn into the strip and repair's buffers
stand. A detailed route of run groute-6's placement, one step earlier and
with an ideal clock (run droute-trial-1), ends with no violation after six
iterations. These figures
rest on the slice's abstract and views.

11.3 Top placement timing
-------------------------

The top is placed with the abstract and the slow-corner view of the placed
slice and with ideal clocks. Before the terminal scan flip-flops of
section 9, the worst paths ran from the scan outputs of the slices in rows
2 and 3 to the ``scan_out`` ports on the north edge. The table below gives
the placed timing at the slow corner with and without those flip-flops, on
the netlist of the route trials and on the current one (whose reset
pipeline stages have an asynchronous reset), both with the same slice view.
The scan flip-flops of each netlist are counted in parentheses.

=============================  ===================  ===================
Netlist                        Without terminal     With terminal
                               flip-flops           flip-flops
=============================  ===================  ===================
Route trials (8,109)           -67.5 ps,            +63.1 ps,
                               total -227.1 ps      total 0 ps
Current (8,098)                -42.4 ps,            +47.6 ps,
                               total -126.9 ps      total 0 ps
=============================  ===================  ===================

The route trials recorded -88.1 ps (total -303.4 ps) on their netlist with
an earlier view of the slice. With the terminal flip-flops the worst paths
run inside the fetch generator, from ``u_fetch.field_block_y`` to
``u_fetch.part_low`` (+47.6 ps). The slice chain ends reach their terminal
flip-flops with at least +219 ps, the flip-flops reach their ports with
+401 ps, and the reset gate of ``m_axi_arvalid`` has +135 ps. The scan
inputs of the row 3 slices still cross the die from the north edge within
the input budgets alone and have +68.5 ps. The path from a crossbar input to
a lane output register has +82.7 ps. These figures rest on the slice
abstract and are estimates. Clock tree, detailed routing and timing after
routing were not run.
