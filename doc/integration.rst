.. ===========================================================================
.. integration.rst  Placing Balistes-TDU in the chip
.. ===========================================================================

==============================
Balistes-TDU integration notes
==============================

1. Block
========

Balistes-TDU is placed in each shader core's texture unit as one hard
block, ``tdu_top``. Requests and AXI4 reads use its west edge, texels leave
on its east edge and AXI4-Lite enters on its north edge. Inside, eight
copies of the hardened slice ``tdu_slice`` stand in two columns of four,
and the top's own logic fills the channels above the slice rows and a strip
down the west and east edges. The chip sees only the top's pins, which the
Balistes-TDU interface specification defines.

The hand-off holds the top's GDS with the A0 slices merged, its LEF, its
Liberty views at SS, TT and FF, its netlist, SPEF and SDC, and the slice's
own views in both steppings. Every level passes its whole sign-off in both
steppings (runs release-a0-4, release-b0-4, release-top-4 and
release-top-b0-4: SIGNOFF PASS); section 10 lists the project's own open items and what was not
checked.

2. Outline, pins and layers
===========================

2.1 Outline
-----------

The slice is sized so that its routed area of cells, taps and SRAMs
fills its core to at least the specification's 52%. Run signoff-a0-5
measured 5,909 um2, which is 52.9% of the core, with 407 spare and tie
cells. The top follows from four slice rows
with their channels and a die 1.4 times as tall as wide (Balistes-TDU
floorplan, sections 1 and 5). The outline of runs route-4 and
route-top-4 is given in the table below.

=====================================  =========================
Quantity                               Value
=====================================  =========================
Die (``tdu_top``)                      279.072 x 390.960 um
Die area                               109,106 um2
Aspect (height over width)             1.4009
Slice outline (``tdu_slice``)          129.600 x 88.020 um
Slice core                             128.520 x 86.940 um
Channels above the slice rows          4 x 9.720 um
West and east strips                   9.936 um each
Slice pitch                            129.600 x 97.740 um
=====================================  =========================

The slices stand in orientation R0. Slice ``n`` is in row ``n / 2`` from the
north, in the west column for even ``n``.

2.2 Pins
--------

The top's signal pins are grouped by interface, each group spread evenly
over its share of one edge, as the table below shows. Shares of the west
and east edges count from the south, and those of the north edge from the
west. The shares do not change with the outline.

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
            ``scan_in*``, ``scan_out*``
==========  ================================  ======  ======  ============  ======

The request pins run lane by lane. The texel pins run bit by bit, with the
four lanes of one bit side by side (Balistes-TDU floorplan, section 6). A
north edge pin within 0.1 um of a supply via stack moves along the edge by
whole M5 tracks (six pins in run route-top-3), so the LEF of the delivered
layout gives the exact places.

2.3 Layers
----------

The layers are used as the table below shows.

=======  ===================================  =================================
Level    Signals                              Supply
=======  ===================================  =================================
Top      M2 to M7 (clock M4 to M7), M6 and    M1, M2 rails, M7 straps, M8 and
         M7 over the slices                   M9 mesh, supply pins on M9
Slice    M2 to M5 (clock M4 to M5)            M1, M2 rails, M5 straps, M6
                                              straps and supply pins
=======  ===================================  =================================

The top's abstract closes every layer from M1 to M9 over the whole outline
(LEF of run route-top-3), so no chip wire crosses the block. Its supply
pins are the M9 straps, 2.0 um wide over the full height of the die, one
VDD and one VSS strap every 10.8 um (VDD centred at x = 7.6 + 10.8k um and
VSS at x = 4.0 + 10.8k um in run route-top-3).

3. Clocks
=========

The block has one clock port, ``clk``. In functional mode it carries the
core clock, and the AXI4-Lite clock is derived from it inside. In scan shift
the same port carries the scan clock. The clocks are listed below.

=============  =====================================  ==========  ========
Clock          Source                                 Period      Mode
=============  =====================================  ==========  ========
``core_clk``   port ``clk``                           938 ps      func
``lite_clk``   ``clk`` through the clock gate of      1,876 ps    func
               ``u_clk_rst``, enabled by
               ``cfg_clk_en``
``scan_clk``   port ``clk``                           10,000 ps   shift
=============  =====================================  ==========  ========

``cfg_clk_en`` must be high in every second core cycle and never high in
two cycles in a row. It is sampled on ``core_clk`` with a 375 ps input
budget. The rising edges of ``lite_clk`` are the core edges that end a cycle
in which ``cfg_clk_en`` was high, and every ``s_axil_*`` port is sampled
and driven on those edges. The block does not drive ``lite_clk`` out, so
the AXI4-Lite master must be clocked from the same ``clk`` and enable.
``cfg_clk_en`` may be held low to stop the AXI4-Lite clock, but it must
toggle during and after ``cfg_rst_n`` (section 4), and until a requested
invalidation has ended (``CTRL.INVALIDATE`` reads 0).

The clock tree is built inside the block. Port budgets count from the mean
arrival of that tree at the top's registers (section 5), which run
signoff-top-11 measured as given below.

=============  ==========  ==========  ==========
Clock          SS (ps)     TT (ps)     FF (ps)
=============  ==========  ==========  ==========
``core_clk``   455.4       328.6       256.3
``lite_clk``   457.0       319.5       242.2
``scan_clk``   455.6       327.6       254.7
=============  ==========  ==========  ==========

The registers on port paths lie within 21.0 ps of the mean (limit 46.9 ps,
run signoff-top-11). A clock gate of the top whose registers lie beside
several routing channels has a copy beside each further group of eight or
more, so that each group hangs on its own channel's tap. The top balances
its registers against the slices' insertion, which the slice's own clock
gates raised by about 18 ps in release 1.4 (run power-1). The chip's tree
must reach the ``clk`` pin early by the mean arrival above, so that the
block's port registers and the neighbours' registers see one edge.

4. Resets
=========

4.1 Lengths
-----------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer of their own clock and a reset pipeline. They may be
asserted and released at any time against ``clk``. Recovery and removal at
the synchronizers are not timed, and the wire from each reset pin to its
synchronizers is bounded to one core cycle inside the block. The minimum
lengths are given in the table below (Balistes-TDU interface specification,
section 2.2). The clocks must run during each reset for it to take effect.

===============  ========================  =================================  ==============================
Reset            Minimum length            Clocks during the reset            Kept
===============  ========================  =================================  ==============================
``rst_n``        6 ``clk`` cycles          ``clk``                            Descriptors, AXI4-Lite
                                                                              registers
``cfg_rst_n``    5 ``lite_clk`` cycles     ``clk``, with ``cfg_clk_en``       Descriptor fields, the
                 (10 ``clk`` cycles)       toggling                           cache's contents until the
                                                                              invalidation
===============  ========================  =================================  ==============================

4.2 Ports during and after each reset
-------------------------------------

The behaviour of each port group is given in the table below. Every
handshake output of a domain is low from the moment that domain's reset is
asserted, and no port accepts a transfer while the logic behind it is in
reset.

===============  ===================================  ====================================
Ports            ``rst_n`` alone                      ``cfg_rst_n`` alone
===============  ===================================  ====================================
Request lanes    ``req_ready`` low from the           ``req_ready`` low from the 8th cycle
                 assertion. After the release it      after the assertion at the latest,
                 rises once every slice has cleared   because the core sees the reset
                 its 64 tags.                         within 4 cycles, also with
                                                      ``lite_clk`` stopped. It rises when
                                                      the invalidation that the reset
                                                      requests has ended.
Texel lanes      ``tex_valid`` low from the           Every accepted request is answered.
                 assertion. Accepted requests are     A miss that reaches the fetch
                 dropped without a response.          generator after the assertion is
                 ``tex_error`` is 0 until each        answered with ``tex_error``.
                 lane's first response.
AXI4 read        ``m_axi_arvalid`` and                Reads already issued complete as
                 ``m_axi_rready`` low from the        usual. ``m_axi_rready`` stays high.
                 assertion. A read accepted before
                 the reset can still return, so
                 the interconnect must be reset
                 with the block. A response with
                 no read outstanding is dropped.
AXI4-Lite        Unaffected.                          Every handshake output low from the
                                                      assertion until the lite reset
                                                      pipeline releases. ``CTRL``,
                                                      ``STATUS`` and every descriptor's
                                                      enable are cleared.
===============  ===================================  ====================================

When both resets are asserted together, each must meet its own minimum
length. Every handshake output is then low, and ``req_ready`` rises only
after the later release, once the tags are cleared and the invalidation has
ended. In the four-state reset run it rose 148 to 155 cycles after the
later reset ended (Balistes-TDU project checks, section 3.3).

The lite reset is released only by ``lite_clk`` edges. While
``cfg_clk_en`` stays low after ``cfg_rst_n`` rises, the AXI4-Lite
handshakes stay low, the core still sees the configuration reset, and every
``req_ready`` stays low.

4.3 Closing the handshakes
--------------------------

The asynchronous clear of each port group's synchronizer and release
register closes the handshake outputs at no particular clock edge. Each
path from a reset pin to its domain's handshake outputs is bounded to the
port's output delay plus one core cycle (1,313 ps for the lanes, 1,408 ps
for AXI4 and 1,878 ps for AXI4-Lite, derived in the Balistes-TDU timing
constraints, section 5). The receiver therefore sees the port low at the
third edge of the port's clock after the assertion at the latest. All three
bounds are signed off in functional mode at SS on the final parasitics.
The functional constraints, and the SDC handed off with them, enable the
timer's preset and clear arcs (``sta_preset_clear_arcs_enabled``), without
which no path runs through the clear, and disable the clear arcs of the
last pipeline stages ``core_rst_n`` and ``lite_rst_n``. A timer that reads
the hand-off SDC without that setting times none of these paths. The layout
flow times the same bounds, through the clear and the test-mode bypass.

5. Port budgets
===============

5.1 Reference
-------------

Every port budget counts from the mean arrival of the built clock tree at
the top's registers (section 3), not from the ``clk`` pin. The constraints
take that reference from the sign-off command's procedure
``at_mean_arrival``, which gives the ideal clock before the tree is built
and a reference pin near the mean at every corner after it. An input delay
of 375 ps leaves the outside 375 ps after the edge at the block's
registers, and an output delay of 375 ps leaves it 375 ps before the next
such edge for its wire and setup. The top's Liberty views are written
without the input drivers, so the chip's own drivers are counted once.

5.2 Functional mode
-------------------

The budgets of functional mode are listed below. They are the
specification's. Every minimum delay is 0, and every input, ``clk``
included, is timed as driven by ``BUFx4_ASAP7_75t_R``.

======================  ==================================  ============  ========  ========  ======
Interface               Ports                               Clock         Input     Output    Load
                                                                          (ps)      (ps)      (fF)
======================  ==================================  ============  ========  ========  ======
Request lanes           ``req_*``                           ``core_clk``  375       375       4
Texel lanes             ``tex_*``                           ``core_clk``            375       4
AXI4 read master        ``m_axi_*``                         ``core_clk``  470       470       8
AXI4-Lite slave         ``s_axil_*``                        ``lite_clk``  940       940       8
Clock enable, test      ``cfg_clk_en``, ``test_mode``       ``core_clk``  375
Scan                    ``scan_en``, ``scan_in*``,          ``core_clk``  375       375       8
                        ``scan_out*``
Resets                  ``rst_n``, ``cfg_rst_n``            none
======================  ==================================  ============  ========  ========  ======

The resets are bounded as section 4 gives. In mode ``shift`` every port
but ``clk`` has 2,500 ps against ``scan_clk``, in and out, and every output
a load of 8 fF.

Run signoff-top-8 met these budgets with +32.9 ps of setup slack at SS, on
a request lane's input (``req_desc[1]`` to ``g_lane[0].u_lane.head_entry[38]``),
and +7.1 ps of hold slack at FF, in both modes.

6. Power
========

6.1 Workload power
------------------

The block has one supply, VDD and VSS, at 0.7 V at TT. Power is measured at
TT on the testbench's sustained workload (``test=workload``: 128 blocks
fetched and decoded over all slices, then hits on all four lanes, 2,749 ns
at 1.066 GHz), and on its miss-heavy test (``test=fill_stream``, 14,895 ns),
as the table below shows.

=======================================  ==========  ====================  ==================
Part                                     Workload    Fill                  Run
                                                     stream
=======================================  ==========  ====================  ==================
One slice, stepping A0                   18.1 mW     12.2 mW               signoff-a0-7
One slice, stepping B0                   18.1 mW                           signoff-b0-7
Eight slices                             144.6 mW    98.0 mW               signoff-top-11
Top's own cells                          15.2 mW     6.2 mW                signoff-top-11
Whole block                              159.8 mW    104.2 mW              signoff-top-11
=======================================  ==========  ====================  ==================

The top's final layout stage gives setup slack beyond 70 ps under the
coupling bound back as slower threshold flavors, which took the top's own
cells from 16.05 to 15.60 mW and their leakage from 0.114 to 0.044 mW (run
power-2). The layout of run reset-1 draws 15.25 mW there, with 0.048 mW of
leakage.

The slice's power is given by unit and group in the table below (mW,
workload). The SRAMs are counted twice over: by their Liberty view, which
charges every clock edge that reaches the macro, and at the specification's
2.0 mW for each 256x32 and 0.6 mW for each 64x21, which sign-off adds.

===========  =====  =====  =====  =====  ========  ========  ======
Unit         Clock  Regs   Logic  Hold   SRAM lib  SRAM add  Total
===========  =====  =====  =====  =====  ========  ========  ======
tag_miss     0.509  0.373  0.187  0      1.458     0.600     3.134
fill_buf     0.081  0.021  0.005  0      0         0         0.108
decoder      0.044  0.049  0.021  0      0         0         0.119
bank_write   0.071  0.076  0.002  0      0         0         0.151
banks        0.130  0.051  0.203  0      5.397     8.000     13.783
slice        0.074  0.275  0.395  0.033  0         0         0.779
total        0.908  0.845  0.812  0.034  6.855     8.600     18.074
===========  =====  =====  =====  =====  ========  ========  ======

The decoder row holds the unpacker, dequantizer, predictor, color transform
and the decoder's own registers, and the total includes 0.014 mW of cell
leakage and 0.006 mW of spares. Every SRAM and 6,556 of the slice's 6,811
flip-flops take their clock through a clock gate (Balistes-TDU design
specification, section 7.4), so the SRAMs see the clock only in the 41.7%
(banks) and 45.5% (tag) of the cycles in which they are enabled. ``make
report-power`` gives the same tables for both levels from the sign-off runs,
and ``make report-power-test`` on the fill stream.

The activity comes from a simulation without cell delays, so glitches are
not counted. The SRAMs have a typical view only, and their Liberty power
is an abstract model's, so every SRAM figure and the totals are estimates.
Sign-off takes the slice's activity from ``u_slice_0``. On the fill stream
that slice sees only the test's phase of misses to every slice, so the fill
stream column gives eight times its figure.

6.2 Static IR drop
------------------

The specification allows a static drop of 3% a rail, shared as 2.5% at the
top and 0.5% inside each slice, because the two levels' drops add. The
measured drops are given in the table below.

=========================================  ==============  ==============  ===============
Measurement                                VDD             VSS             Run
=========================================  ==============  ==============  ===============
Slice, by its own sign-off (share 0.5%)    0.20%           0.20%           signoff-a0-7
Top's own cells (share 2.5%)               1.04%           0.98%           reset-1
Sign-off's figure at the slice centres     1.38%           1.15%           signoff-top-11
=========================================  ==============  ==============  ===============

The top's sign-off draws each slice's whole current from one node in the
slice's middle, so its own figure lies at those nodes, where no wire of the
slice carries the current. That figure is within the top's share, and with
the slice's 0.20% the sum is 1.58% on VDD. Release 1.3 read 2.33% there,
at 261.0 mW. The project's check of the
top's cells (Balistes-TDU project checks, section 9) gives the drop at the
top's own cells.

6.3 Supply points
-----------------

The drop is computed with ideal supplies at source points under the bump
pads, on the M9 straps. Each rail's pads stand on a 43.2 um grid, four
pitches of the M8 and M9 mesh, at crossings of its own straps. The VSS grid
is offset from the VDD grid by 18.0 um in both directions, and no pad
stands where its strap would pass the die's edge. Each 16 um pad feeds the
strap under it at three points 6 um apart. The points are generated from
the laid grid. Run signoff-top-3 used 189 VDD and 162 VSS points, with the
first VDD pad centred at (7.6, 7.6) um and the first VSS pad at
(25.6, 25.6) um. The drop of the bumps, the package and
the chip's own grid is outside the 3%.

7. Scan
=======

The block has full scan in 36 chains. Chain ``4s + c`` runs through slice
``s`` (``c`` from 0 to 3), and chains 32 to 35 through the top's own
registers. The test ports are listed below.

==================  ========  ========  ==============================================
Port                func      shift     Use
==================  ========  ========  ==============================================
``test_mode``       0         1         Bypasses the reset synchronizers with the
                                        reset pins
``scan_en``         0         1         Shift enable of every scan flip-flop and test
                                        enable of every clock gate
``scan_in[35:0]``   free      data      One input a chain
``scan_out[35:0]``  none      data      One output a chain, undefined in ``func``
==================  ========  ========  ==============================================

The shift runs at 10 ns on ``clk``. It depends on no functional input and
on no reset, and ``cfg_clk_en`` may stay low, because ``scan_en`` opens
the AXI4-Lite clock gate. The kit's scan flip-flop has only an inverted
output, so every stage inverts, and a chain's polarity is the parity of its
flip-flops and of any inverter that repair added. Each slice chain passes
one terminal flip-flop of the top before its ``scan_out`` pin, which adds a
stage. The chain lengths are given in the Balistes-TDU floorplan,
section 9. The reset synchronizers, the reset pipeline stages, the release
copies of the port groups (21 flip-flops at the top) and each slice's reset
port register have asynchronous resets and no scan twin, so they stay out
of the chains.

``scan_en`` must change no less than 7,129 ps before the next rising edge
of ``clk``, which is 8 x 938 ps less the 375 ps input budget (Balistes-TDU
timing constraints, section 5). At 10 ns that is at most 2,871 ps after a
rising edge. The shift budget of 2,500 ps meets this.

8. Steppings A0 and B0
======================

The two steppings differ only in the meaning of allocation code 7, as the
table below shows (Balistes-TDU design specification, sections 2.2 and 10).

==========  ==========================  ======  ================================
Stepping    Widths (c0, c1, c2, c3)     Length  Meaning of code 7
==========  ==========================  ======  ================================
A0          3, 2, 2, 2                  39      Reserved, decoded as code 6
B0          0, 0, 0, 0                  3       Flat subblock, residuals zero
==========  ==========================  ======  ================================

The B0 patch changes only the default branch of the code length decode in
the slice, so the only difference at the ports is in ``tex_data`` for a
block in which some subblock has code 7. That subblock's texels differ, and
so do those of every later subblock of the block, because it starts at
another bit. Ports, pins, the register map, the ``ID`` value, latency,
ordering and the reset behaviour are the same in both steppings, so
software cannot tell them apart from the registers.

The B0 slice is a metal-only change of the routed A0 slice: it rewires
spare cells that A0 carries (section 9), and adds, removes, moves and
resizes no cell. Its setup slack at SS is +43.1 ps against +88.2 ps for A0,
and the bit-pointer loop keeps +81.8 ps against +180.1 ps (runs
signoff-b0-6, signoff-a0-6 and the hand-off's loop slack). The block
register's paths into the pointer keep +145.9 ps in B0 and +207.1 ps in A0
(run record loop-1). Its power is
within 0.01 mW of A0's. The top is the same layout in both steppings: the
B0 top is the A0 top's routed database with the B0 slice's layout and
views, and its own sign-off (configuration ``tdu_top_b0``) finds no change
to the top's ports, netlist, logic or clock tree.

9. Metal-only changes
=====================

9.1 Spare cells
---------------

Both levels carry spare cells for a fix after the base layers are made.
Each spare has every input tied low by a ``TIELOx1`` of its own group and
its output open. Gates and ties are marked dont-touch in the layout
database. Spare flops (``DFFHQNx1``, RVT) sit on the clock root with the
data pin tied and are left out of the scan chains, so a flop that is used
later needs no clock wire. The kit has no MUX2 cell, so ``AO22x1`` stands
in for it, with the select and its complement on the two AND pairs.

The spares are given by level and region in the table below. Names follow
``spare_REGION_TYPE_N`` and ``spare_REGION_tie_N``.

==========  ==========  ==========  ====================================  ======  ======
Level       Region      Vt          Placement                             Spares  Ties
==========  ==========  ==========  ====================================  ======  ======
Slice       unpacker    SLVT        1.3 um grid round the pointer,        216     29
                                    shifter pointer and subblock
                                    registers
Slice       tag_miss    RVT         clusters of three beside the unit's   40      14
                                    registers
Slice       bank_write  RVT         as tag_miss                           40      14
Slice       predict     RVT         as tag_miss                           40      14
Top         req_dist    RVT         clusters of three                     45      15
Top         resp_xbar   RVT         clusters of three in the row          45      15
                                    channels, 40 um clear of the east
                                    strip
Top         fetch       RVT         clusters of three                     45      15
Top         cfg_regs    RVT         clusters of three                     45      15
==========  ==========  ==========  ====================================  ======  ======

Each spread group holds inverters, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22,
XOR2, XNOR2, AO22, BUFx2, BUFx4 and one or two flops. The unpacker group is
sized from the B0 patch as mapped onto these types. Spares and ties are
1.87% of the slice's 21,738 placed cells and 0.65% of the top's 36,698
(run power-1). At the slice they
are placed after the first global placement and held fixed through the
incremental one, and at the top after the incremental placement, before
legalization.

9.2 Steps of a change
---------------------

A metal-only change runs as scripted stages on the routed database, as
stepping B0 does. The make target ``eco-b0`` runs them in order.

1. The new netlist is compared with the layout endpoint by endpoint, and
   the cells that the layout lacks are collected as a patch
   (``flow/eco/patch.tcl``). With ``ECO_PATCH_NETLIST`` set, the patch is
   written as logic equations, with the nets of the layout as ports and a
   timing budget from the layout's own arrivals and required times.
2. Synthesis maps the patch with every cell but the spare types barred
   (constraints ``constraints/eco_b0_patch.sdc``, which keep 60 ps for the
   wires between spares).
3. Each mapped cell is bound to a free spare of its type, shortest distance
   first, and the binding is refined to shorten the patch's nets. The used
   spares' inputs leave their ties, the loads move to the patch, and every
   endpoint is checked against the new netlist and every cell against the
   start (``flow/eco/spare_patch.tcl``).
4. The touched nets are routed again, with no resizing
   (``flow/eco/route.tcl``), and the slice's final stage writes the views.

The cells of the old logic that nothing reads any more stay in place, and
their inputs are moved to the nearest spare tie with room for another load
(16 at most), so they no longer switch or load the old nets. The stage
fails when no tie has room or when such a cell is on a clock net.
``ECO_B0_KIND=cells`` runs the earlier change with new cells instead.

9.3 Checks
----------

The sign-off configuration of the change keeps the base layers (the same
cells in the same places, fill included), the clock tree, the pins and the
outline against the A0 final layout, and holds the layers that the change
does not touch by name. Its goal allows no added, removed, moved or resized
cell. Equivalence is proved against the resynthesized B0 RTL, and the
gate-level runs, the scan shift of the B0 slice and B0 top, and the loop
slack run as for A0. ``make report-spares-b0`` lists the spares used and
free and fails on a floating input or a spare that is half connected.

For B0 on the release 1.4 slice, wires changed on M1 to M5 and vias on V1
to V4, on 300 nets. V5 and M6, which hold the supply straps, did not
change. 28 cells of the A0 logic were tied off, with 122 inputs on 11
spare ties.

9.4 Spares left free after B0
-----------------------------

On the release 1.4 slice, B0 uses 142 spares: 141 of the unpacker group
(55 inverters, 41 NAND2, 17 AO22, 17 NOR2, 6 AOI21, 3 OAI21, 2 OAI22) and
one AO22 of the predictor's. The spares left free are given by region in
the table below (``make report-spares-b0``).

==========  =====  ================================================================
Region      Free   Types
==========  =====  ================================================================
unpacker    75     inv 12, nand2 9, nor2 5, aoi21 3, oai21 15, aoi22 4, oai22 2,
                   xor2 4, xnor2 4, mux2 3, buf 6, bufx4 6, flop 2
tag_miss    40     all
bank_write  40     all
predict     39     all but one mux2
Top         180    all
==========  =====  ================================================================

10. Known weaknesses and unchecked items
========================================

The items below are open or were not checked. The first two stand in the
project's pending list.

========================================  ================================================  ==============================
Item                                      Reason                                            Figure (run)
========================================  ================================================  ==============================
Global route overflow                     At the east strip beside slice row 1, where       1,306 tracks in
                                          repeaters of the crossbar's input wires run       the route trial,
                                          down the strip on M3 and M5 and the wires turn    1,712 in the
                                          into the strip on M6. Detailed routing closes     route stage
                                          them with no violation.                           (reset-1)
Slice utilization                         The outline fixed at RTL freeze is kept, and      50.2% against
                                          clock gating and fewer hold buffers took about    52% (power-1)
                                          6% of the slice's cell area out. Three smaller
                                          outlines missed (run record util-1): with the
                                          channels and strips at their 10 um limits, a
                                          smaller slice leaves the top 4.6% less room for
                                          the same cells, and the response crossbar lost
                                          its setup margin (+19.2 ps in sign-off, -13.3
                                          ps in flat timing with the coupling bound).
Slice global route                        The route stage leaves up to four tracks of       1 track
                                          overflow in single cells to the detailed          (power-1)
                                          router. One track over in the miss queue's
                                          select column was closed with no violation.
Coupling of the top's M6 wires to the     Neither level's extraction sees the other level   bounded only
slices' M5 wires                          (Balistes-TDU design review, case C5). Flat       (signoff-top-11)
                                          timing bounds it from above, with a Miller
                                          factor of 1.
Extraction of the top's wires over the     The layout flow reads the nets of the fill data   up to 25 ps on
slices                                    into the slices and of the crossbar's outputs     one path
                                          up to 8 ps a stage faster than sign-off. Sign-    (power-2,
                                          off's parasitics keep a long straight wire as     trace-1)
                                          one resistor with its coupling capacitance at
                                          one end; the flow's cut it into pieces of about
                                          49 ohm. The totals agree. The flow's threshold
                                          recovery keeps 70 ps under the coupling bound
                                          for the difference.
Output ports against the clock            The constraints count the AXI4 outputs from a     +21.7 ps flat,
                                          reference register at the mean arrival, whose     -0.1 ps with
                                          early, derated arrival sets the setup check.      the bound,
                                          Flat timing reads ``m_axi_arvalid`` from the      flop at RVT
                                          port 1 reset synchronizer so; sign-off's port     (reset-1); the
                                          budget counts from the mean itself. The final     flop is SLVT
                                          stage puts that synchronizer on the SLVT flop,    since
                                          because its own reading is 40 ps better.
Clear of the last reset pipeline stages   The clear arcs of ``core_rst_n``, ``row_rst_n``   up to 1,040.1 ps
                                          and ``lite_rst_n`` are left out of timing,        core, 1,216.4 ps
                                          because they close no port. Their arrival at      lite (reset-1)
                                          the units' synchronous resets and at the
                                          slices' reset registers is read but not bound.
Input hold reference                      Each timer takes the input delays' reference      guard 8 ps
                                          from its own mean clock arrival. Sign-off read    (power-2)
                                          request inputs up to 6.9 ps worse than the
                                          flow, which buffers input ends with that guard.
Clock arrival at the port registers       The top balances its registers against the        453.4 ps mean
                                          slices' insertion, which the slice's clock        at SS
                                          gates raised by about 18 ps. The gate copies      (signoff-top-11)
                                          per channel took it from 479.5 to 437.8 ps on
                                          release 1.3's slices.
Power                                     Every SRAM figure rests on the macro's abstract   estimates
                                          Liberty view, which charges each clock edge at
                                          its pin, and on the specification's figures.
Fill stream power                         Sign-off reads the slice's activity from          8 x one slice
                                          ``u_slice_0``, which sees only the test's phase
                                          of misses to every slice.
Spare flops outside scan                  A fix that uses a spare flop is not covered by    5 a slice, 8 at
                                          scan until the chains are stitched again.         the top
SRAM timing and power                     The SRAMs have a typical view only and carry a    estimates
                                          10% derate.
DRC                                       The deck ran on a sample of the die's windows.    224 of 1,120
                                                                                            (signoff-top-11)
LVS                                       The kit has no LVS deck. Metal and vias are       traced only
                                          traced to the cells' pins, and no device is       (signoff-top-11)
                                          extracted.
Equivalence in test mode                  Proved only with ``scan_en`` and ``test_mode``    not compared
                                          at 0, with ``scan_out`` left out.                 (signoff-top-11)
Capture with ``test_mode`` at 1 and       Only modes ``func`` and ``shift`` are signed      flow only
``scan_en`` at 0                          off. The layout flow times it, with both test
                                          ports free.
Scan shift of the B0 top                  Shifted in ``make release`` with the B0 slice     36 of 36 chains pass (power-1)
                                          netlist in every slice instance of the A0 top's
                                          final database.
Mutants not seen at the ports             Two control mutants survive at the top and three  30 of 30, control
                                          in the slice (Balistes-TDU top-level testbench,   18 of 20 and 17
                                          section 3.5).                                     of 20
========================================  ================================================  ==============================
