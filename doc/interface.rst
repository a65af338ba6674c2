.. ===========================================================================
.. interface.rst  Ports, registers and ordering of Balistes-TDU
.. ===========================================================================

=====================================
Balistes-TDU interface specification
=====================================

1. Overview
===========

Balistes-TDU takes up to four quad requests a cycle from the texture address
unit on its west edge and returns four quads of RGBA8 texels to the filter on
its east edge. Misses are fetched over an AXI4 read master with 128-bit data.
Eight texture descriptors, invalidation and status are reached over an
AXI4-Lite slave. This chapter gives every port and register, and the outcome
wherever two requests can meet on one address or resource, fully enough to
verify the block from its pins.

Top ports are packed vectors, lane-major: field ``F`` of lane ``l`` with width
``W`` is ``F[W*l +: W]``.

2. Clocks and resets
====================

2.1 Clock ports
---------------

The clock and reset ports are listed below.

==============  ===  ======================================================
Port            Dir  Description
==============  ===  ======================================================
``clk``         in   Core clock, 1.066 GHz (0.938 ns), rising edge
``cfg_clk_en``  in   Enable of the AXI4-Lite clock, high on every second
                     core cycle, never high in two cycles in a row
``rst_n``       in   Core reset, active low, asynchronous assertion
``cfg_rst_n``   in   Configuration reset, active low, asynchronous assertion
==============  ===  ======================================================

The AXI4-Lite clock ``lite_clk`` is ``clk`` gated by ``cfg_clk_en`` inside
the block. Its rising edges are the core edges that end a cycle in which
``cfg_clk_en`` was high. Every ``s_axil_*`` port is sampled and driven on
``lite_clk`` edges. All other ports are on ``clk``.

2.2 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock, followed by a reset pipeline (two stages at
the top and a third inside each slice for ``rst_n``). The minimum reset
lengths below count from assertion to release.

===============  =====================  ==========================================
Reset            Minimum length         Effect
===============  =====================  ==========================================
``rst_n``        6 ``clk`` cycles       Discards every accepted request, clears
                                        the pipelines, queues, fill buffers and
                                        the AXI4 read port. Descriptors are kept.
                                        Every slice then clears its 64 tag words.
                                        An AXI4 error whose data beat arrives in
                                        the 3 cycles before the assertion may be
                                        missing from ``STATUS`` and
                                        ``ERROR_INFO``.
``cfg_rst_n``    5 ``lite_clk`` cycles  Clears the AXI4-Lite slave, control,
                 (10 ``clk`` cycles     status and every descriptor's enable, and
                 with ``cfg_clk_en``    requests an invalidation of the cache.
                 toggling)              The cache keeps running.
===============  =====================  ==========================================

No port accepts or offers a transfer while the logic behind it is in reset.
From the moment a reset is asserted, the handshake outputs of its domain are
low: ``req_ready``, ``tex_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` for
``rst_n``; ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
``s_axil_arready`` and ``s_axil_rvalid`` for ``cfg_rst_n``. They stay low
until the reset pipeline has released.

After ``rst_n`` is released, ``req_ready`` rises only when every slice has
cleared its tags (64 cycles) and no invalidation is pending. The first rising
edge of ``clk`` after a release is counted as edge 1. In the cases below,
``req_ready`` is low on every lane up to the given edge and is first sampled
high on all four lanes at that edge. After any other release it rises once the
invalidation has ended, which depends on the traffic.

=============================================================  ====
Release                                                        Edge
=============================================================  ====
``rst_n`` alone, with ``cfg_rst_n`` high and no invalidation   74
requested or running
``rst_n`` and ``cfg_rst_n`` in the same cycle, with            155
``cfg_clk_en`` low in that cycle
``rst_n`` and ``cfg_rst_n`` in the same cycle, with            154
``cfg_clk_en`` high in that cycle
=============================================================  ====

After the release of ``rst_n``, ``m_axi_rready`` is first sampled high at
edge 6. After the release of ``cfg_rst_n``, the AXI4-Lite slave first sees a
valid at the 5th ``lite_clk`` edge, so an access presented from the release
completes its address handshake at the 6th.

After ``cfg_rst_n`` alone, the requested invalidation runs as in section 6.5.
Requests are refused while it runs, and no descriptor enable takes effect
until it has finished.

An AXI4 read that was accepted before ``rst_n`` was asserted may still return
data during or after the reset. ``m_axi_rready`` is low during the reset, and
the system must reset the interconnect together with the block, as AXI4
requires. A response on an ID with no read outstanding is dropped and sets no
status bit.

In mode ``shift`` (``test_mode`` = 1) the synchronizer outputs are bypassed by
the reset ports.

3. Request lanes (west)
=======================

3.1 Ports
---------

Each of the four lanes is a valid and ready handshake. A request is accepted
on a rising edge of ``clk`` at which ``req_valid`` and ``req_ready`` of its
lane are both high.

=====================  ===  =====  =============================================
Port                   Dir  Width  Description
=====================  ===  =====  =============================================
``req_valid[3:0]``     in   1      Request valid, one bit a lane
``req_ready[3:0]``     out  1      Lane can accept a request
``req_tag[31:0]``      in   8      Request tag, returned with the texels
``req_desc[11:0]``     in   3      Descriptor number
``req_block_x[43:0]``  in   11     Block column ``bx``
``req_block_y[43:0]``  in   11     Block row ``by``
``req_texel_x[7:0]``   in   2      Quad origin ``tx`` inside the block
``req_texel_y[7:0]``   in   2      Quad origin ``ty`` inside the block
=====================  ===  =====  =============================================

The payload must be stable while ``req_valid`` is high and ``req_ready`` is
low. ``req_valid`` may fall before the request is accepted. ``req_ready``
does not depend on ``req_valid`` in the same cycle.

3.2 Quad
--------

A request names the four texels (``tx``, ``ty``), (``tx``+1, ``ty``),
(``tx``, ``ty``+1) and (``tx``+1, ``ty``+1) of block (``bx``, ``by``), each
coordinate modulo 4, so a quad always lies in one block.

3.3 Ordering
------------

Responses of one lane may return in any order. The address unit must keep the
tags of one lane's outstanding requests distinct, because the tag is the only
thing that names a response. Requests of one lane are taken in order, so a
request whose slice cannot take it holds its lane.

4. Texel lanes (east)
=====================

Each lane returns at most one quad a cycle. There is no ready: the filter must
sample every cycle in which ``tex_valid`` is high.

===================  ===  =====  ================================================
Port                 Dir  Width  Description
===================  ===  =====  ================================================
``tex_valid[3:0]``   out  1      Response valid, one bit a lane
``tex_tag[31:0]``    out  8      Tag of the answered request
``tex_data[511:0]``  out  128    Four texels of 32 bits, texel ``k`` in
                                 bits ``[32k+31:32k]`` of the lane's field
``tex_error[3:0]``   out  1      The block could not be fetched. Data is zero.
===================  ===  =====  ================================================

Texel ``k`` is (``tx`` + ``k`` mod 2, ``ty`` + ``k`` div 2), each coordinate
modulo 4. A texel holds R in bits [7:0], G in [15:8], B in [23:16] and A in
[31:24].

A response always returns on the lane of its request. A hit without contention
is answered 7 cycles after acceptance: ``tex_valid`` rises at the 6th rising
edge after the accepting edge, and the filter samples it at the 7th. The
limit is 10 cycles.

``tex_tag``, ``tex_data`` and ``tex_error`` are meaningful only while
``tex_valid`` is high. ``tex_error`` is 0 from reset until the lane's first
response, so that no output is unknown after reset.

``tex_error`` is set, with data zero, when the block's AXI4 read returned
SLVERR or DECERR, or when the request's descriptor was disabled when the miss
reached the fetch generator.

5. AXI4 read master (west)
==========================

5.1 Ports
---------

Only the read channels exist. Every read is one 16-byte beat.

======================  ===  =====  ==========================================
Port                    Dir  Width  Value or description
======================  ===  =====  ==========================================
``m_axi_arvalid``       out  1
``m_axi_arready``       in   1
``m_axi_araddr[39:0]``  out  40     Block address, 16-byte aligned
``m_axi_arid[2:0]``     out  3      Slice number
``m_axi_arlen[7:0]``    out  8      0
``m_axi_arsize[2:0]``   out  3      4 (16 bytes)
``m_axi_arburst[1:0]``  out  2      1 (INCR)
``m_axi_arcache[3:0]``  out  4      2 (normal, non-cacheable, non-bufferable)
``m_axi_arprot[2:0]``   out  3      0 (unprivileged, secure, data)
``m_axi_rvalid``        in   1
``m_axi_rready``        out  1      High except in reset
``m_axi_rdata[127:0]``  in   128    Block, bit ``i`` of the block is bit ``i``
``m_axi_rid[2:0]``      in   3      Slice number
``m_axi_rresp[1:0]``    in   2      OKAY, EXOKAY: data; SLVERR, DECERR: error
``m_axi_rlast``         in   1      Must be 1
======================  ===  =====  ==========================================

5.2 Address
-----------

The address of block (``bx``, ``by``) of descriptor ``d`` is

   ``araddr = (base[d] + by * pitch[d] + bx) * 16``, modulo 2^40,

with ``base`` and ``pitch`` counted in 16-byte blocks.

5.3 Ordering
------------

Reads of one slice are issued in the order the slice sent its misses, and
responses of one ID must return in order, as AXI4 requires. Responses of
different IDs may interleave in any order. ``m_axi_rready`` is high whenever
the block is out of reset: the block never holds a response, because each slice
has a fill buffer entry reserved for every read it has outstanding (16 a
slice).

6. AXI4-Lite slave (north)
==========================

6.1 Ports
---------

All ports are on ``lite_clk``. Addresses are byte addresses, and only aligned
32-bit accesses are defined. A write needs both the address and the data; the
slave takes them together and answers with one B response.

=======================  ===  =====  ==========================================
Port                     Dir  Width  Description
=======================  ===  =====  ==========================================
``s_axil_awvalid``       in   1
``s_axil_awready``       out  1
``s_axil_awaddr[11:0]``  in   12
``s_axil_awprot[2:0]``   in   3      Ignored
``s_axil_wvalid``        in   1
``s_axil_wready``        out  1
``s_axil_wdata[31:0]``   in   32
``s_axil_wstrb[3:0]``    in   4      Byte enables
``s_axil_bvalid``        out  1
``s_axil_bready``        in   1
``s_axil_bresp[1:0]``    out  2      OKAY, or SLVERR for an unmapped address
``s_axil_arvalid``       in   1
``s_axil_arready``       out  1
``s_axil_araddr[11:0]``  in   12
``s_axil_arprot[2:0]``   in   3      Ignored
``s_axil_rvalid``        out  1
``s_axil_rready``        in   1
``s_axil_rdata[31:0]``   out  32
``s_axil_rresp[1:0]``    out  2      OKAY, or SLVERR for an unmapped address
=======================  ===  =====  ==========================================

6.2 Register map
----------------

The registers are listed below. Reserved bits read as zero, and writes to them
are ignored. ``d`` is the descriptor number, 0 to 7.

=============  ===================  ====  =====================================
Offset         Name                 Type  Fields
=============  ===================  ====  =====================================
0x000          ``CTRL``             RW    [0] ``INVALIDATE``: write 1 to start
                                          an invalidation, reads as 1 while one
                                          is requested or running
0x004          ``STATUS``           RW1C  [0] ``AXI_ERROR``: an AXI4 read
                                          returned SLVERR or DECERR.
                                          [1] ``DISABLED_MISS``: a miss named
                                          a disabled descriptor.
                                          [8] ``BUSY`` (read only): an
                                          invalidation is requested or running
0x008          ``ERROR_INFO``       RO    [1:0] RRESP of the last AXI4 error,
                                          [4:2] its ARID (slice)
0x00C          ``ID``               RO    0x7D00_0008 (NUM_SLICES in [7:0])
0x100 + 16d    ``DESC_BASE_LO``     RW    [31:0] base[31:0], in 16-byte blocks
0x104 + 16d    ``DESC_BASE_HI``     RW    [3:0] base[35:32]
0x108 + 16d    ``DESC_PITCH``       RW    [11:0] pitch, in 16-byte blocks
0x10C + 16d    ``DESC_CTRL``        RW    [0] ``ENABLE``
=============  ===================  ====  =====================================

``DESC_BASE_LO``, ``DESC_BASE_HI`` and ``DESC_PITCH`` are staging registers.
A write that sets ``ENABLE`` copies them into the descriptor used by the fetch
generator in the same lite cycle. A write that clears ``ENABLE`` disables the
descriptor and leaves its fields. Staging writes while a descriptor is enabled
change nothing that the cache uses. Any other offset answers SLVERR and
changes nothing.

6.3 Transfer rules
------------------

The write channel raises ``s_axil_awready`` and ``s_axil_wready`` together
for one lite cycle after both valids are seen, and ``s_axil_bvalid`` follows.
``s_axil_arready`` rises one lite cycle after ``s_axil_arvalid``, and
``s_axil_rvalid`` rises two lite cycles after ``s_axil_arready``. The slave
holds one write and one read at a time, so ``s_axil_awready`` and
``s_axil_wready`` stay low while a B response waits, and ``s_axil_arready``
stays low while read data waits. Address bits [1:0] are ignored and byte
strobes are honoured. Writes to read-only registers answer OKAY and change
nothing. Reads of the descriptor registers return the staging values. A
write of 1 to ``ENABLE`` copies the staging registers only when ``ENABLE``
was 0. Descriptor fields are never reset. A new ``STATUS`` event wins over a
write-one-to-clear of the same bit in the same cycle. A write to
``CTRL.INVALIDATE`` in the lite cycle in which the running invalidation ends
is merged into it.

6.4 Rewriting a descriptor
--------------------------

A descriptor in use is rewritten in this order: clear ``ENABLE``, wait until
no request for it is outstanding, write the staging registers, write
``CTRL.INVALIDATE`` and wait until it reads 0, then set ``ENABLE``. A miss
that reaches the fetch generator while the descriptor is disabled is answered
with ``tex_error``.

6.5 Invalidation
----------------

An invalidation starts on a write of 1 to ``CTRL.INVALIDATE`` or on the
assertion of ``cfg_rst_n``, which the core domain sees through a
synchronizer of its own within 4 ``clk`` cycles, even while ``lite_clk`` is
stopped. It lowers ``req_ready`` on every lane, waits until
every accepted request has been answered, and then clears the 64 tag words of
every slice. ``CTRL.INVALIDATE`` and ``STATUS.BUSY`` then read 0 and
``req_ready`` rises. The invalidation ends on a ``lite_clk`` edge, so while
``cfg_clk_en`` is held low the tags are cleared but ``req_ready`` stays low.
Misses keep being fetched meanwhile under the enables in force, so every
accepted request of an enabled descriptor is answered with its texels. A
write that sets ``ENABLE`` while it is requested or running reads back at
once but takes effect only when it ends. Clearing ``ENABLE`` takes effect at
once, also while an invalidation runs.

7. Scan and test ports (north)
==============================

The scan ports are listed below.

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``test_mode``       in   1      1 in mode ``shift``: reset synchronizers
                                bypassed
``scan_en``         in   1      Shift enable, also the clock gates' test enable
``scan_in[35:0]``   in   1      One input a chain
``scan_out[35:0]``  out  1      One output a chain
==================  ===  =====  ===============================================

Chains 0 to 31 run through the slices (four a slice, chain ``4s+c`` in slice
``s``), and chains 32 to 35 through the top's own registers. In mode ``func``
both ``test_mode`` and ``scan_en`` are held at 0, and ``scan_out`` is
undefined.

8. Ordering and conflicts
=========================

The outcomes below hold wherever requests meet on one address or resource.
Where the order is free, the table says so.

==========================================  ===================================
Case                                        Outcome
==========================================  ===================================
Two lanes aim at one slice in one cycle     Round-robin among lanes; one is
                                            taken a cycle. Order between lanes
                                            is free.
Two requests for one block                  Both are answered with that block's
                                            texels, in any order.
A hit and a fill on one bank                The hit reads first. The fill's
                                            write waits for a cycle with no
                                            read, at most 8 cycles. Even while
                                            hits read the slice's banks in
                                            every cycle, a request for the
                                            filled block that is accepted 24
                                            cycles or more after its AXI4
                                            data beat, with no earlier fill
                                            of that slice waiting for the
                                            decoder, is answered within 10
                                            cycles.
A request and a fill on one tag index       The request sees either the old
                                            tag word or the new one, never a
                                            mixture. A request that misses on a
                                            pending line of its own tag waits
                                            for that fill.
Requests for two blocks of one line         The second waits until the first
                                            block's miss is answered and is
                                            then looked up again. Neither gets
                                            the other's texels.
A descriptor write during use               Staging writes have no effect.
                                            Clearing ``ENABLE`` answers later
                                            misses of that descriptor with
                                            ``tex_error``; hits in the cache
                                            are still answered with its
                                            texels.
An invalidation with misses outstanding     Requests are refused until every
                                            outstanding miss is answered and
                                            the tags are cleared. No response
                                            is lost, and misses are fetched as
                                            usual.
``rst_n`` in mid-traffic                    Every accepted request is dropped
                                            without a response. Descriptors
                                            are kept, and the cache is empty
                                            afterwards.
``cfg_rst_n`` in mid-traffic                Accepted requests are answered.
                                            Misses that reach the fetch
                                            generator after the reset's
                                            assertion are answered with
                                            ``tex_error``. An invalidation
                                            follows.
An AXI4 error for a block                   Every request waiting on that
                                            read is answered with
                                            ``tex_error``. A later request for
                                            the block fetches it again.
==========================================  ===================================
