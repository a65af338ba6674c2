.. ===========================================================================
.. spec.rst  Balistes-TDU design specification
.. ===========================================================================

==================================
Balistes-TDU design specification
==================================

1. Design
=========

Balistes-TDU is the fixed-rate texture decompressor and decoded-texel cache
of one shader core's texture unit. It sits between the texture address unit
to the west and the filter to the east. Each 4x4 RGBA8 tile of a texture is
stored as one 128-bit block. A request names a quad of four texels inside one
block. On a hit the quad is read from the decoded-texel cache. On a miss the
block is fetched over AXI4, decoded at one 2x2 subblock a cycle and written to
the cache, and the quad is answered.

The block is built in ASAP7 at 1.066 GHz as eight copies of one hardened
slice (``tdu_slice``) and a flat top (``tdu_top``). The top holds the four
request lanes, the request distributor, the fetch generator, the register
file, the response crossbar and the clock and reset unit. Each slice holds
one direct-mapped cache of 64 blocks with its tag and miss unit, fill buffer,
block decoder and texel banks.

The ports and registers, and the outcome where requests meet, are specified
in the Balistes-TDU interface specification. This chapter gives the format,
the units, the pipeline and the physical plan.

1.1 Main figures
----------------

The main figures are listed below.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Core clock                         1.066 GHz (0.938 ns)
AXI4-Lite clock                    533 MHz, core clock gated on every second
                                   cycle
Peak hit rate                      4 quads a cycle (one a slice, four slices)
Hit latency                        7 cycles (limit 10)
Fill rate                          1 block a cycle into the block, 1 block in
                                   4 cycles into one slice, with every read
                                   answered within 52 cycles of its AR
                                   handshake
Cache                              8 slices x 64 blocks, 8 KiB a slice of
                                   decoded texels
SRAMs                              40 (a 64x21 tag SRAM and four 256x32 texel
                                   banks a slice)
Size                               25,600 placed cells a slice and 42,000
                                   at the top, 247,000 in all (section 8.1)
=================================  ==========================================

2. Block format
===============

2.1 Layout
----------

A block is 128 bits, numbered as ``m_axi_rdata`` delivers them. A field of
width ``w`` at position ``p`` holds its value in bits ``[p+w-1:p]``, least
significant bit first. Bits past bit 127 read as zero, so every sequence of
codes has a defined result.

The header takes bits 0 to 41, as the table below shows.

=========  =====  ============================================================
Bits       Field  Meaning
=========  =====  ============================================================
[1:0]      XF     Color transform (section 2.5)
[9:2]      B0     Base value of channel 0
[17:10]    B1     Base value of channel 1
[25:18]    B2     Base value of channel 2
[33:26]    B3     Base value of channel 3
[35:34]    E0     Step exponent of channel 0
[37:36]    E1     Step exponent of channel 1
[39:38]    E2     Step exponent of channel 2
[41:40]    E3     Step exponent of channel 3
=========  =====  ============================================================

Four subblocks follow from bit 42, in raster order of the 2x2 quadrants.
Subblock ``q`` covers texels ``x = 2(q mod 2) + {0, 1}`` and
``y = 2(q div 2) + {0, 1}``. Each subblock is a 3-bit allocation code
followed by sixteen residuals, texel by texel in raster order inside the
subblock and, for each texel, channel 0 to channel 3. The next subblock starts
where the previous one ends.

2.2 Allocation codes
--------------------

The code selects each channel's residual width, the same for the four texels.

======  ==========================  ======  =============================
Code    Widths (c0, c1, c2, c3)     Length  Note
======  ==========================  ======  =============================
0       1, 0, 0, 0                  7
1       1, 1, 1, 0                  15
2       2, 1, 1, 0                  19
3       2, 1, 1, 1                  23
4       2, 2, 2, 0                  27
5       3, 2, 2, 0                  31
6       3, 2, 2, 2                  39
7       A0: 3, 2, 2, 2              39      Reserved, decoded as code 6
7       B0: 0, 0, 0, 0              3       Flat subblock
======  ==========================  ======  =============================

The length is 3 + 4 (w0 + w1 + w2 + w3). The last subblock can start at bit
42 + 3 x 39 = 159 and end at 198, so the bit pointer is 8 bits wide.

2.3 Residuals and dequantization
--------------------------------

A residual of width ``w`` is a two's complement number, so width 1 gives 0
or -1 and width 3 gives -4 to 3. Width 0 gives 0. The step of channel ``c``
is ``d = r * 2^Ec``, taken modulo 256.

2.4 Prediction
--------------

Every channel is predicted and decoded modulo 256, before the color
transform. All texels of subblock ``q`` share one predictor ``P``, taken from
the base or from texels ``V`` of earlier subblocks:

===========  =====================================================
Subblock     Predictor
===========  =====================================================
0            ``P = (B0, B1, B2, B3)``
1            ``P = V(1, 0)``
2            ``P = V(0, 1)``
3            ``P = floor((V(1, 2) + V(2, 1)) / 2)``, per channel,
             with a 9-bit sum
===========  =====================================================

Each texel is then ``V(x, y) = P + d(x, y)`` per channel, modulo 256. No
predictor depends on a texel of its own subblock, so a subblock decodes in
one cycle.

2.5 Color transform
-------------------

The inverse transform turns ``V = (c0, c1, c2, c3)`` into ``(R, G, B, A)``,
modulo 256. ``>>>`` is an arithmetic shift of an 8-bit two's complement value.

====  =================  ===================================================
XF    Name               Inverse
====  =================  ===================================================
0     None               R = c0, G = c1, B = c2, A = c3
1     Subtract green     G = c0, R = c1 + c0, B = c2 + c0, A = c3
2     YCoCg-R            t = c0 - (c2 >>> 1), G = c2 + t,
                         B = t - (c1 >>> 1), R = B + c1, A = c3
3     Luminance          R = G = B = c0, A = c3
====  =================  ===================================================

3. Addressing
=============

3.1 Slice, line and tag
-----------------------

A request names descriptor ``d`` (3 bits), block ``bx``, ``by`` (11 bits
each) and the quad origin ``tx``, ``ty`` (2 bits each). The slice, the line
inside the slice and the tag are formed by the XOR folds below, where
``^`` is exclusive or.

=========  ===============================================================
Field      Bits
=========  ===============================================================
slice[0]   ``bx[0] ^ by[1] ^ d[0]``
slice[1]   ``by[0] ^ d[1]``
slice[2]   ``bx[1] ^ by[1] ^ bx[4] ^ by[4] ^ d[2]``
line[0]    ``bx[0] ^ bx[3]``
line[1]    ``by[0] ^ by[3]``
line[2]    ``bx[1]``
line[3]    ``bx[2] ^ d[0]``
line[4]    ``by[1] ^ d[1]``
line[5]    ``by[2] ^ d[2]``
tag        ``{d, bx[10:3], by[10:3]}`` (19 bits)
=========  ===============================================================

These folds have the properties below, each checked exhaustively by the
reference model's self-test.

* Any 2x2 group of neighbouring blocks of one descriptor, aligned or not, goes
  to four different slices, because ``slice[1:0]`` changes with ``bx[0]``
  and ``by[0]`` and with no other bit of ``bx`` or ``by`` below bit 1.
* Slice and line together are one-to-one over any aligned 16x16-block square
  of one descriptor.
* Two descriptors at the same coordinates never share a line.
* Slice, line and tag together name exactly one block.

With six slices, ``slice`` would be the 6-bit fold
``{bx[2:0] ^ by[5:3], by[2:0] ^ bx[5:3]} ^ {3'b0, d}`` modulo 6. The first
synthesis chose eight slices (section 8.1), so that form is not built.

3.2 Bank and word
-----------------

Texel (``x``, ``y``) of a block is stored in bank ``{y[0], x[0]}`` at word
``{line, y[1], x[1]}`` of its slice. A subblock holds one texel of each bank
parity, so a subblock writes one word in each bank, and a quad reads each
bank once.

3.3 Memory address
------------------

The AXI4 address is ``(base[d] + by * pitch[d] + bx) * 16`` modulo 2^40, with
base (36 bits) and pitch (12 bits) in 16-byte blocks.

4. Units
========

4.1 Unit list
-------------

Every unit is one module in its own file. The planned sizes are below.

=====================  ==========================  =====  ========================================  =======
Unit                   Module                      Level  Function                                  Cells
=====================  ==========================  =====  ========================================  =======
Request lane           ``tdu_req_lane`` x4         top    2-entry skid buffer, slice select         1,200
Request distributor    ``tdu_req_dist``            top    4x8 crossbar, round-robin per slice,      2,500
                                                          request credits
Fetch generator        ``tdu_fetch``               top    miss buffers, round-robin, address,       3,500
                                                          AR, R steering, fill credits, answer
                                                          order
Register file          ``tdu_cfg_regs``            top    AXI4-Lite slave, descriptors, control,    3,000
                                                          status
Response crossbar      ``tdu_resp_xbar``           top    8x4, input buffers and credits,           6,500
                                                          round-robin per lane, output registers
Clock and reset        ``tdu_clk_rst``             top    ``lite_clk`` gate, synchronizers, reset   300
                                                          pipelines
Control                ``tdu_ctrl``                top    invalidation sequencer, outstanding       200
                                                          count, ready gating
Tag and miss unit      ``tdu_tag_miss``            slice  input buffer, tag pipeline, bypass,       5,500
                                                          32-entry miss queue, send order
Fill buffer            ``tdu_fill_buf``            slice  16-entry block FIFO                       4,000
Block decoder          ``tdu_block_decoder``       slice  one subblock a cycle                      9,000
Texel banks            ``tdu_texel_banks``         slice  four banks, write queues, quad read       5,000
                                                          and reorder, primary capture
Wrappers               ``tdu_sram_256x32``,        both   kit cells and macros behind wrappers
                       ``tdu_sram_64x21``,
                       ``tdu_clock_gate``,
                       ``tdu_sync``,
                       ``tdu_reset_sync``
=====================  ==========================  =====  ========================================  =======

The first synthesis gave 20,188 cells a slice and 22,445 at the top. The
response crossbar takes 12,400 of the top's cells, about twice its plan,
because each of its eight inputs holds four entries of 140 bits to cover the
link's round trip (section 4.2). Eight slices give 183,949 cells and six
would give 143,600, so eight are built.

The block decoder contains ``tdu_unpacker`` (bit pointer and field
extraction), ``tdu_code_length`` (length and widths of a code),
``tdu_dequant``, ``tdu_predict`` and ``tdu_color_xform``.

4.2 Links across the slice boundary
-----------------------------------

Every slice port is registered inside the slice. Each link across the
boundary is credit-based. The sender holds one credit for each entry at the
receiving end, spends one for each transfer, and gets it back as a one-cycle
credit pulse when the entry leaves the receiver. The receiving end has as
many entries as the link's round trip, counted from the cycle in which the
sender spends a credit to the cycle in which the returned credit can be spent
again, including the registered credit return and every wire stage. This
gives one transfer a cycle on every link.

===============  ==============  ===========  =======  =======================
Link             Sender          Receiver     Entries  Credit pulse
===============  ==============  ===========  =======  =======================
Request          distributor     slice        4        ``req_credit``
Miss             slice           fetch        2        ``miss_credit``
Fill             fetch           slice        16       ``fill_credit``
Response         slice           crossbar     4        ``resp_credit``
===============  ==============  ===========  =======  =======================

The round trip of the request and response links is four cycles: the
sender's port register, the receiver's input register, the registered credit
return, and the sender's registered credit input. Inside the slice the input
port registers are plain stages, with the 4-entry request buffer and the
16-entry fill buffer behind them. ``req_credit`` pulses in the cycle after a
request leaves the buffer for the tag pipeline, and ``fill_credit`` in the
cycle after a fill is taken.

4.3 Slice ports
---------------

The slice ports are listed below. Inputs and outputs are registered at the
slice boundary unless the table says otherwise.

=======================  ===  =====  =========================================
Port                     Dir  Width  Description
=======================  ===  =====  =========================================
``clk``                  in   1      Core clock
``rst_n``                in   1      Reset, active low, from the
                                     top's reset pipeline, asserted
                                     asynchronously
``scan_en``              in   1      Shift enable
``scan_in``              in   4      Chain inputs
``scan_out``             out  4      Chain outputs
``req_valid``            in   1      Request
``req_lane``             in   2      Lane of the request
``req_tag``              in   8
``req_desc``             in   3
``req_block_x``          in   11
``req_block_y``          in   11
``req_texel_x``          in   2
``req_texel_y``          in   2
``req_credit``           out  1      An input entry was freed
``miss_valid``           out  1      Miss to fetch
``miss_desc``            out  3
``miss_block_x``         out  11
``miss_block_y``         out  11
``miss_credit``          in   1      A fetch miss entry was freed
``fill_valid``           in   1      Fill, in the order misses were sent
``fill_error``           in   1      Fill failed (AXI4 error or disabled
                                     descriptor), data ignored
``fill_data``            in   128    Block
``fill_credit``          out  1      A fill buffer entry was freed
``resp_valid``           out  1      Response
``resp_lane``            out  2
``resp_tag``             out  8
``resp_error``           out  1
``resp_data``            out  128    Four texels, texel k in [32k+31:32k]
``resp_credit``          in   1      A crossbar entry was freed
``inval_start``          in   1      Pulse: clear every tag word. The top
                                     sends it only while the slice is idle.
``idle``                 out  1      Nothing in flight, no tag clear running
=======================  ===  =====  =========================================

``idle`` is low from reset until the slice has cleared its 64 tag words, and
falls in the cycle after ``inval_start``.

5. Pipeline
===========

5.1 Hit path
------------

An uncontended hit reaches the texel port 7 cycles after the request is
accepted. The stage map counts rising edges from the one that accepts the
request.

====  ===============================================  ======================
Edge  Register or SRAM that samples                    Where
====  ===============================================  ======================
0     lane register (request accepted)                 top, west strip
1     slice input register, after arbitration and      slice
      crossbar
2     tag SRAM address                                 slice
3     bank SRAM address, after tag compare and bypass  slice
4     slice output register, after bank read and       slice
      reorder
5     crossbar input register, at the row channel's    top
      east end
6     lane output register, after per-lane             top, east strip
      arbitration
7     filter samples ``tex_valid``                     east edge
====  ===============================================  ======================

The three cycles left for wire are kept in reserve. No stage may be added to
this path to pay for wire.

5.2 Tag pipeline
----------------

The input buffer is bypassed when empty, so the request at the slice input
register is looked up in the same cycle. Lookup is stage L1 (tag SRAM read)
and L2 (tag compare, miss queue line compare, decision, bank address). The
tag SRAM is single-ported: a cycle that writes a tag word does no lookup.

A tag write is made for a primary miss (``{tag, pending}``), for a fill whose
16 words are in the banks (``{tag, valid}``), for an error fill (idle), and
for each word of a tag clear. Tag writes are registered and reach the SRAM in
the cycle after their decision. A write cycle does no lookup, so only the
lookup in L2 can have read the old word, and the write bypasses to it when
the line matches. The tag port takes, in priority order: a clear, a
primary's pending write, a completed fill, a failed fill, the head's
re-lookup read, and a new lookup.

A lookup is issued only while the miss queue has room for it and for the
lookup in L2, so the queue never overflows. Requests wait in the input
buffer meanwhile, which the request credits protect.

The decision at L2 is shown below. A line is locked while the miss queue holds
any entry for it.

========================================================  ===================
Tag word and queue                                        Outcome
========================================================  ===================
valid, tag equal, line not locked                         hit: bank read
valid or idle, tag differs or idle, line not locked       primary miss
pending, tag equal, no re-lookup entry for the line       secondary miss
locked, any other case                                    parked (re-lookup)
========================================================  ===================

Note that a valid line with an equal tag that is locked (because older
entries wait for it) is a secondary when the pending rule allows it and
parked otherwise, so the queue's order is kept for that line.

5.3 Miss queue
--------------

The miss queue holds 32 entries in order. An entry records its kind (primary,
secondary or re-lookup), line, tag, quad origin, lane and request tag, and a
state (waiting, ready, error or answered). A primary also enters the send
order FIFO and is offered to the fetch generator. The miss port rebuilds
``desc``, ``bx`` and ``by`` from the line and tag.

A primary stays in the queue until its fill has completed or failed, even
after it has been answered from the captured copy. If it left earlier, its
line would unlock while its words still waited for the banks, and the valid
tag write could land on a newer pending one. While a line is pending, only
entries of its own tag can wait on it, so entries are matched to a fill by
line alone (an assertion checks the stored tags).

A fill is matched to the oldest entry of the send order FIFO, never to a
position in the queue, because a primary issued from the head goes out after
younger primaries.

The head is served in order:

* A ready primary or secondary is replayed: it reads the banks through the
  replay port, which goes ahead of new lookups, and is popped.
* An entry in state error is answered with ``resp_error`` and no bank read,
  and is popped.
* An answered primary is popped.
* A re-lookup entry reads its tag word again. Valid with its tag: it is
  replayed. Idle or valid with another tag: it becomes a primary issued from
  the head (writes pending and sends a miss) and waits for its fill. Because
  every older entry of the line has left the queue by then, and a primary
  leaves only after its fill, the head never finds its line pending (an
  assertion checks this).
* A waiting primary or secondary blocks the head until its fill completes.

5.4 Fills
---------

Fills are decoded in arrival order as soon as the decoder is free. The fill
buffer entry and its credit are released when the decoder takes the block.
The decoder produces one subblock a cycle, which writes one word into each
bank's write queue. When the last of the 16 words is in the banks, the tag
word is written valid and every secondary waiting on the line, and its
primary, becomes ready. Re-lookup entries are never marked by a fill: a
re-lookup of the filling block's own tag still reads the tag word at the
head, because a parked block ahead of it may replace the line first.

The primary's own quad is captured from the decoder output as its subblocks
pass, and the primary is answered from that copy without a bank read. A fill
stream with one request a block therefore needs four bank cycles a block and
no read, and keeps the decoder's rate of four cycles a block.

An error fill is taken from the fill buffer at once, in arrival order,
without the decoder. In the same cycle the tag word is written idle, the
primary is answered with ``resp_error``, and every secondary waiting on the
line is set to state error.

A block is offered to the decoder only when the bank write queue has room
for the four subblocks of every block in the decoder and of the new one.

5.5 Bank arbitration
--------------------

Bank reads come from the replay port and from lookups at L2, in that order.
Every quad reads all four banks, so the four write queues advance together
and are built as one 8-entry queue of subblock words. A decoder output is
written straight to the banks when the queue is empty, which keeps a fill
stream at four cycles a block. A bank write waits for a cycle with no read.
A write that has waited 8 cycles, or a full write queue, takes the next cycle
from the request pipeline by holding the lookup one cycle ahead, and so does
a tag write, so hits never starve a fill or a replay.

5.6 Response order at the slice output
--------------------------------------

The slice output register takes one response a cycle from, in priority
order: error answers and captured primaries, replays, then hits. A lookup or
replay is issued only when it holds a response slot, so no stage stalls after
an SRAM read. There are six slots, the four link credits and a 2-entry output
buffer. A slot is reserved when a lookup, replay or fill is taken, and a
lookup that misses gives it back at L2. A waiting answer holds back lookups
and replays, and a replay holds back the lookup of its cycle.

5.7 Fetch generator
-------------------

The fetch generator holds two miss entries and 16 fill credits for each
slice. It takes the oldest miss of a slice that holds a credit, round-robin
among slices, spends the credit, and issues one AR beat with ARID equal to
the slice number. The address takes four pipeline stages (the multiply
split into two partial products, then one sum into a registered block
index), so a read leaves five cycles after its selection, and a 6-entry AR
queue keeps one read a cycle. A miss whose descriptor is disabled fetches
nothing. It is answered with a fill error in the slice's answer order: the
fetch generator holds it until every earlier read of that slice has
returned. Read data is registered once and driven on one fill bus to all
eight slices, and ``fill_valid`` is raised only for the slice named by RID.
A slice ignores ``fill_data`` while its ``fill_valid`` is low. One bus
suffices because at most one block arrives a cycle, and it crosses the
boundary between the slice columns once instead of in every row.

6. Miss ordering rules
======================

These rules make the cache correct. Both protocol models check them (see the
protocol model chapter).

1. A miss to a line that is idle, or valid for another tag, with no queue
   entry, writes ``{tag, pending}`` and enqueues a primary miss, which asks
   the fetch generator for the block.
2. A miss whose tag equals the pending tag of its line enqueues a secondary
   miss and fetches nothing, unless the queue holds a re-lookup entry for
   that line. Otherwise it is parked under rule 3.
3. Any other miss to a locked line is parked: it enqueues a re-lookup entry,
   fetches nothing and leaves the tag word alone. The slice keeps serving
   other lines.
4. The fetch generator issues a slice's reads in the order the slice sent its
   misses, round-robin among slices that hold a credit. A slice has 16
   credits, one per fill buffer entry, so AXI4 returns in order per slice and
   RREADY can stay high.
5. Fills are decoded in arrival order as soon as the decoder is free, and are
   matched to the send order FIFO. The 16 words go to the banks, and the tag
   word is then written valid.
6. The queue head is served in order (section 5.3).
7. Tag writes bypass to the requests already in the tag pipeline.
8. Replays go to the bank stage through their own port, ahead of new lookups.
   Bank writes wait for a cycle with no bank read, at most 8 cycles.
9. An AXI4 error response, or a miss on a disabled descriptor, writes the tag
   word idle and decodes nothing. Every entry waiting on that fill is
   answered with ``tex_error`` and no bank read, and a later request fetches
   again. The status register records the error.
10. Invalidation stops the lanes, waits until every accepted request is
    answered, then clears all 64 tag words in each slice. Requests are refused
    meanwhile. A configuration reset requests one.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are given in the table below.

=============  ====================================  ========  ======  =======
Clock          Source                                Period    Edges   Mode
=============  ====================================  ========  ======  =======
``core_clk``   port ``clk``                          0.938 ns          func
``lite_clk``   ``tdu_clock_gate`` on ``clk``,        1.876 ns  1 2 5   func
               enabled by ``cfg_clk_en``
``scan_clk``   port ``clk``                          10 ns             shift
=============  ====================================  ========  ======  =======

Core and lite paths are timed as one synchronous pair. A lite-domain signal
that the core domain uses as an event is a toggle or a level, never a
one-lite-cycle pulse, because the core domain samples it twice. The lite
gate's test enable is ``scan_en``, so shift clocks every register.

7.2 Resets
----------

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
a two-stage ``tdu_reset_sync`` on their own clock. Its output feeds a
two-stage reset pipeline, whose last stages drive the synchronous resets of
the top's units and the slices' ``rst_n``. The pipeline stages assert with
the reset port, like the synchronizer, and stay out of the scan chains, so
no logic leaves a reset early from a stale pipeline state. The request, AXI4 read and texel
port groups each have their own core reset synchronizer and their own copy
of the last pipeline stage, placed with the port registers. They assert
asynchronously and release on the same edge as the core reset. Each slice registers ``rst_n`` at
its port like every other input, in a register that asserts with the port,
which adds a third pipeline stage for the slice's own registers. All other registers take a
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one.

The handshake outputs of each port are gated by the asynchronous output of
their domain's synchronizer, so no port accepts or offers a transfer from the
moment its reset is asserted. Each reset's minimum length is the synchronizer
depth plus the pipeline depth plus one cycle of its clock: 6 ``clk`` cycles
for ``rst_n`` and 5 ``lite_clk`` cycles (10 ``clk`` cycles, ``cfg_clk_en``
toggling) for ``cfg_rst_n``.

7.3 Modes
---------

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` holds
both at 1, and the synchronizer outputs are bypassed by the reset ports. The
flow's SDC leaves ``scan_en`` and ``test_mode`` free so that shift paths get
hold repair. The sign-off modes hold them by case analysis.

7.4 Clock gating
----------------

Registers that hold their value in most cycles, and the five SRAMs of each
slice, take their clock through a ``tdu_clock_gate``. The test enable of
every gate is ``scan_en``, so shift clocks every register and SRAM. A gate is
enabled by the load condition of its group where that condition comes from
registers. Where the load condition is known only after the tag compare, the
gate takes a wider condition from registers that contains it, and the group
keeps its own load condition at its data inputs.

Each SRAM wrapper holds a gate that is enabled by exactly the chip enable that
it drives to the macro, so the macro is clocked only in a cycle with a read or
a write. The macro's Liberty view charges 1.345 pJ on every clock edge whether
or not it is enabled, and the macro does nothing and holds its read data while
its chip enable is low. The tag SRAM's chip enable comes from registers
through the issue logic, 12 cells deep in the synthesized netlist. The chip
enable of the texel banks holds the hit and settles late in the cycle. From
the tag SRAM's read data it passes the write bypass, the 19-bit tag compare
and the hit, 8 cells, and from the clear register, which selects the bypass,
16 cells. The gate's enable setup is 57 to 70 ps at SS, a little above the
macro's own (section 9), and the gate is clocked earlier than the macro by its
own delay. The banks' gates therefore take the latest enables of the slice.

A gate pays for itself when the clock energy that its flip-flops save
exceeds its own. The kit's TT Liberty, at 0.7 V and a clock slew of 20 ps,
gives the figures below for one clock cycle. The tree load is the energy
that the clock tree spends on the clock pin.

========================  ======================  =========  =========
Cell                      Internal energy         Clock pin  Tree load
========================  ======================  =========  =========
``ICGx1_ASAP7_75t_R``     0.67 fJ disabled,       2.19 fF    1.07 fJ
                          1.05 fJ enabled
``SDFHx1_ASAP7_75t_R``    1.29 fJ                 0.48 fF    0.23 fJ
``DFFHQNx1_ASAP7_75t_R``  1.10 fJ                 0.47 fF    0.23 fJ
========================  ======================  =========  =========

A group of N scan flip-flops that loads in a share a of the cycles saves
N (1 - a) 1.52 fJ a cycle behind a gate, and the gate costs
(1.74 + 0.38 a) fJ. The smallest group that pays is given below.

=======  ==================
Share a  Smallest group
=======  ==================
0        2
0.25     2
0.50     3
0.75     6
=======  ==================

The minimum group is four flip-flops that load in at most half the cycles.
At that share four flip-flops save 3.0 fJ a cycle against the gate's 1.9 fJ,
which leaves room for the enable logic and for a stronger gate cell from the
clock tree build.

The gates of a slice are listed below. The load share is the share of cycles
in which the gate is enabled in the testbench's workload run
(``+test=workload``, 2,914 cycles after the reset, alike in every slice).

============  ===============================  ===============================  ==========  ===========
Unit          Gate                             Enable                           Flip-flops  Load share
============  ===============================  ===============================  ==========  ===========
Slice         ``u_request_gate``               ``req_valid``                    39          40.0%
Slice         ``u_fill_gate``                  ``fill_valid``                   129         0.5%
Slice         ``g_held[0:1]``                  ``held_push`` at ``held_tail``   2 x 139     0%
Slice         ``u_resp_gate``                  ``send``                         139         40.0%
Slice         ``u_miss_gate``                  ``miss_send``                    25          0.5%
Tag and miss  ``u_tag_sram``                   chip enable                      SRAM        45.5%
Tag and miss  ``g_buffer[0:3]``                ``buffer_push`` at               4 x 39      0.1%
                                               ``buffer_tail``
Tag and miss  ``u_decide_gate``                ``probe_issue`` or               39          40.0%
                                               ``issue_lookup``
Tag and miss  ``u_pending_gate``               ``decide_valid``                 25          40.0%
Tag and miss  ``g_entry[0:31]`` state          ``lookup`` at ``queue_tail``,    32 x 4      39.5% at the
                                               ``probe`` at ``queue_head``, a               tail, under
                                               fill event on a valid entry                  1% elsewhere
Tag and miss  ``g_entry[0:31]`` payload        ``lookup`` at ``queue_tail``     32 x 39     39.5% at the
              and line                                                                      tail, under
                                                                                            0.1% elsewhere
Tag and miss  ``g_send[0:31]``                 ``decide_valid`` at              32 x 5      39.5% at the
                                               ``send_write``                               pointer, under
                                                                                            0.1% elsewhere
Tag and miss  ``u_replay_gate``                ``replay_issue``                 21          0%
Fill buffer   ``g_entry[0:15]``                ``fill_valid`` at the tail       16 x 129    under 0.1%
Decoder       ``u_block_gate``                 ``in_valid`` and ``in_ready``    128         0.5%
Decoder       ``u_field_gate``                 ``busy`` of the unpacker         83          2.2%
Decoder       ``u_predict.u_value_gate``       ``field_valid``                  132         2.2%
Decoder       ``u_predict.u_texel_0_1_gate``   ``field_valid`` in quadrant 0    32          0.5%
Decoder       ``u_predict.u_texel_2_1_gate``   ``field_valid`` in quadrant 1    32          0.5%
Decoder       ``u_output_gate``                ``value_valid``, ``out_valid``   132         2.5%
                                               or reset
Texel banks   ``g_bank[0:3].u_sram``           chip enable                      SRAM        41.7%
Texel banks   ``g_write[0:7]``                 ``decoded_valid`` at             8 x 137     2.2% at the
                                               ``write_tail``                               tail, 0%
                                                                                            elsewhere
Texel banks   ``g_track[0:3]``                 ``decode_take`` at               4 x 39      0.1%
                                               ``track_tail_index``
Texel banks   ``g_done[0:1]``                  ``track_pop`` at ``done_tail``   2 x 19      0.5% and 0%
Texel banks   ``u_capture_gate``               ``decoded_valid``                128         2.2%
Texel banks   ``u_answer_gate``                ``track_pop``                    138         0.5%
Texel banks   ``u_failure_gate``               ``failure_take``                 10          0%
============  ===============================  ===============================  ==========  ===========

These gates hold 6,556 of the slice's 6,811 flip-flops in the synthesized
netlist. Counters, valid bits, write ages and all but one of the registers
with a reset run on the free clock, as do a few small groups whose load
condition follows the tag compare (the completion and failure lines of the
tag and miss unit, and the bank stage).

In the block decoder 539 of the 560 flip-flops are gated. The unpacker's bit
pointer and the shifter's copy of it must advance in every cycle of a block
and carry the change of stepping B0, so they stay on the free clock with the
decoder's valid bits. The output register is the one gated register with a
reset. Its gate is enabled with every subblock, once more after the last one
and while the reset is asserted, so the outputs clear in the same cycles as
on the free clock. The block register loads only when a block is accepted,
and the field, value and texel registers only when their subblock is valid.
Outside those cycles they hold, and no output reads them.

8. Physical plan
================

8.1 Size and slice count
------------------------

The slice count is ``NUM_SLICES`` in ``tdu_pkg``. It was set from the first
synthesis to the value, 6 or 8, that brings the total nearer 215,000 cells.
The plan had estimated 25,000 cells a slice and 15,000 at the top. The
measured counts are given in the table below, without tap and filler cells.

=========  ===============  ================  ===================
Level      Synthesized      Placed, routed    Run
=========  ===============  ================  ===================
Slice      18,832           21,738            power-1
Top        22,010           35,895            reset-1
Total      172,666          209,799           eight slices and top
=========  ===============  ================  ===================

The slice grows by 15% from synthesis to routing (scan, port and repair
buffers, the clock tree, hold buffers and spares). Before its clock gating
(release 1.3) it had 20,295 cells synthesized and 25,562 placed.

The top is two and a half times its estimate, because the crossbar's input
buffers and lane outputs take 12,400 cells and its long wires over the
slices take repeaters. It holds 1,845 hold buffers (run reset-1), most of
them on input ports, whose minimum input delay is 0 ps.

8.2 Floorplan
-------------

The die is 1.4 times as tall as wide. The slices stand in two columns of four,
all in orientation R0, with a routing channel of at most 10 um above each
slice row, a 10 um strip down the west edge and another down the east edge.
The slice utilization of 52% is measured on the routed slice (cells, taps and
macros over the core).

Each slice has its signal pins on its north edge, on M5, in the order
requests and misses, fill, response from west to east, with clock, reset and
scan in the middle. The slice routes its signals on M2 to M5 and uses M6 for
its supply straps alone, so top wires cross a slice east to west on M6,
between the straps, and north to south on M7.

Inside a slice the four banks stand along the south edge with their pins
toward the logic. The tag SRAM is near the request pins and the decoder near
the fill pins.

8.3 Power grid
--------------

The slice grid uses M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top adds M7 connections and an M8 and M9 mesh, fed at source
points under each bump pad at the bump pitch. The static IR-drop limit of 3%
a rail is shared as 0.5% inside the slice and 2.5% at the top. The SRAMs are
counted at 2.0 mW for each 256x32 and 0.6 mW for each 64x21.

8.4 Scan
--------

There are 36 chains, four in each slice and four in the top, each ending on a
top port. Flip-flops are swapped for scan flip-flops after the floorplan and
stitched by location after a first global placement. The top's chains are
ordered again by clock leaf once its clock tree is built, and the slice's
chains are walked again against the arrivals of its built tree. Clock gates
are ICG cells with their test enable on ``scan_en``. No chain ends on the
first stage of a synchronizer.

9. Timing budget
================

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
30 ps setup and 10 ps hold uncertainty. The SRAMs have a typical view only and
carry a 10% derate (about 240 ps clock to data, 55 ps setup, 55 ps hold). A
register-to-register path has about 730 ps of logic after clock to output,
setup, uncertainty and derate.

The bit-pointer loop is one position select of the 3-bit code at the
pointer, one ``tdu_code_length``, and a select among eight precomputed sums
(pointer plus each code's length), with the sum of code 7 kept apart from
that of code 6. Pointer copies for the field-extraction shifter's fanout are
taken only after that select. Any restructuring keeps every port of the
decoder cycle-identical to its frozen trace.

10. Stepping B0
===============

Stepping B0 changes code 7 into a flat subblock: length 3 and every residual
zero. The change is an RTL patch in ``eco/`` that lands on the loop's length
decode and the residual width select, and a scripted ECO on the routed A0
slice. The ECO is metal-only: it rewires spare cells that the A0 slice
carries and keeps the base layers, so no cell is added, removed, moved or
resized (integration notes, section 9). The requirement allows at most 300
cells added or moved, and an ECO with new cells remains in the flow as the
alternative. The clock tree, macros, slice pins and the top stay frozen.

11. RTL freeze
==============

The RTL of both levels was frozen at commit 3b62e83, the change that drives
every slice's fill port from one data register. A later change of the RTL
needs a reason from a sign-off report, a design review finding or a failing
test, and is recorded in ``runs/`` with that reason. One such change has
been made: the slice's clock gating of section 7.4 (commit b458146), for
the power breakdown of sign-off's power figure of release 1.3 (run record
power-1). It keeps every port cycle-identical to the frozen trace of the
testbench, and the top's RTL stands as it was at the freeze. Stepping B0 is not such a change: it
is the patch in ``eco/``, applied to a copy.

From the freeze on, CI measures coverage of the RTL over all runs of the
testbench, against 90% of lines and of branches. No line or branch is
excluded.
