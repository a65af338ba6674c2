.. ===========================================================================
.. verification.rst  Top-level testbench and reference model
.. ===========================================================================

=================================
Balistes-TDU top-level testbench
=================================

1. Design
=========

The testbench ``tdu_tb`` drives ``tdu_top`` (instance ``dut``) from its pins
alone and checks every response against the reference model
``tdu_model_pkg``. Both were written from the design specification and the
interface specification, not from the RTL. The bench reaches nothing inside
the design, overrides no parameter, uses no DPI and writes no file.

The bench is built in four-state and two-state simulators alike. Each run is
selected by one plusarg entry (``+test=NAME``, with ``+seed=N`` where given),
and ``+period_ns=P`` sets the clock period (0.938 ns when absent). A run
passes when its last line is ``BENCH PASS``. Every failed check prints a line
that starts with ``FAIL`` and gives the time, the cycle and, for a request,
its lane, tag, descriptor, block, quad origin, slice and accepting cycle, with
the expected and the seen data. The run then ends with ``BENCH FAIL``.

1.1 Components
--------------

The components are listed below.

====================  =====================  ===================================================
Component             File                   Function
====================  =====================  ===================================================
Clock and enable      ``tdu_tb.sv``          ``clk`` from ``+period_ns``, ``cfg_clk_en`` high on
                                             every second cycle, asserted never high in two
                                             cycles in a row
Request lanes         ``tdu_tb.sv``          four valid and ready drivers, payload held while
                                             refused, noise on idle lanes, a free tag per lane
Texel monitor         ``tdu_tb.sv``          samples every lane in every cycle and hands each
                                             response to the scoreboard
Reset rules           ``tdu_tb.sv``          handshake outputs low from each reset's assertion,
                                             ``m_axi_rready`` high outside reset
AXI4 memory           ``tdu_tb_memory.sv``   AXI4 read slave, per-ID order, reordering between
                                             IDs, programmable latency and ``ARREADY`` rate,
                                             SLVERR and DECERR per address, held addresses,
                                             outstanding-read count
AXI4-Lite master      ``tdu_tb_lite.sv``     register writes and reads on ``lite_clk`` edges,
                                             abandoned when ``cfg_rst_n`` falls
Scoreboard            ``tdu_tb_pkg.sv``      requests in flight, descriptor history, failed
                                             reads, memory contents, expected quads
Reference model       ``tdu_model_pkg.sv``   block decode, slice, line, tag, address and quad
====================  =====================  ===================================================

Inputs are driven a quarter period after the clock edge, and outputs are
sampled at the edge. The AXI4-Lite master drives and samples only on the core
edges that end a cycle with ``cfg_clk_en`` high. The bench judges no output
before the first assertion of the resets, so it can start from any state.
Every variable of the bench is given a value before use.

1.2 Memory contents
-------------------

Every 16-byte block of the memory holds a value derived from its address and
the run's seed, so any 128-bit pattern can appear and every allocation code
is exercised. A run can place chosen blocks at chosen addresses. The memory
reset acts with ``rst_n``, as the interconnect's reset would, and drops the
reads that it holds. Data of an error response is random, so that a design
which decodes it is caught.

2. Checks
=========

2.1 Responses
-------------

Each accepted request is recorded with its lane, tag and accepting cycle. The
expected quad is ``model_quad`` of ``decode_block`` of the memory block at
``model_address`` of the descriptor fields in force at acceptance (the fields
copied by the last write that set ``ENABLE``). A write that sets ``ENABLE``
while an invalidation is requested or running takes effect in this history
when the invalidation ends, with the fields staged at the write. A response is
checked against the rules below.

==================================  ==============================================================
Case                                Rule
==================================  ==============================================================
Response on a lane                  An outstanding request of that lane carries the tag. The
                                    request is then closed, so a second response fails.
Texels                              Equal to the expected quad, bit for bit.
``tex_error``                       Data is zero. Allowed when the request's descriptor was
                                    disabled at some time between acceptance and response (a
                                    configuration reset disables every descriptor), or a read of
                                    the block from the request's slice returned SLVERR or DECERR
                                    before the response and at most 128 cycles after acceptance.
                                    An invalidation alone never allows it.
Directed requests                   Marked for texels or for ``tex_error`` alone where the
                                    specifications fix the outcome, which then must be met.
Invalidation end                    From the cycle in which ``CTRL.INVALIDATE`` is read as 1
                                    after a write, or 6 cycles after ``cfg_rst_n`` falls, the
                                    first cycle with ``req_ready`` high on any lane must find
                                    every request accepted before it answered.
``rst_n``                           Every outstanding request is closed without a response. A
                                    later response with its tag fails.
End of a run                        Every accepted request has been answered. A wait fails when
                                    nothing is accepted or answered for 3,000 cycles.
==================================  ==============================================================

2.2 Memory port
---------------

Each read must name the block of an outstanding request, with ``ARADDR``
equal to ``model_address`` and ``ARID`` equal to ``model_slice`` of that
request, and a descriptor that is enabled or was disabled at most 16 cycles
before the read was first offered. ``ARLEN`` must be 0, ``ARSIZE`` 4, ``ARBURST`` 1, ``ARCACHE`` 2 and
``ARPROT`` 0, and the address 16-byte aligned. No ID may have more than 16
reads outstanding. ``m_axi_rready`` must rise within 16 cycles of the release
of ``rst_n`` and stay high until the next assertion.

2.3 Resets
----------

At every edge while ``rst_n`` is low, and 1 ps after it falls, ``req_ready``,
``tex_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` must be low. The same
holds for ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
``s_axil_arready`` and ``s_axil_rvalid`` while ``cfg_rst_n`` is low. During
resets the bench offers requests on every lane and every AXI4-Lite channel, and
any acceptance fails. With ``cfg_clk_en`` held low, ``req_ready`` must be low
on every lane from the 8th to the 47th cycle after ``cfg_rst_n`` falls, because
the core domain sees that reset within 4 cycles even while ``lite_clk`` is
stopped.

After every release of ``rst_n`` the bench counts the edges until
``req_ready`` is first high, and the count and the lanes must match the
release table of the interface specification (section 2.2) exactly. This
covers the power-on reset of every run and each reset of the resets run. A
release that the table does not list is not timed.

3. Runs
=======

The runs are listed below. The times are those of the two-state build on the
RTL, about 11 s for the eleven runs together.

======================  ==========================================================  ======
Run                     Content                                                     Time
======================  ==========================================================  ======
``test=workload``       128 blocks cached over all eight slices and four            0.4 s
                        descriptors, then four lanes of hits, lane ``l`` to slices
                        ``l`` and ``l+4`` in turn. No read is allowed during the
                        stream. Prints ``hit_quads_per_cycle``.
``test=latency``        Misses one at a time, then 96 hits one at a time on every   0.3 s
                        lane and slice. Each hit must take 7 cycles. Prints
                        ``hit_latency_cycles``.
``test=fill_stream``    192 new blocks into slice 3 from one lane at one beat a     2.0 s
                        cycle, then misses into all slices at a memory latency of
                        100 cycles, which must fill one block a cycle, then
                        ``fill_under_full_hits`` (section 3.4). Prints
                        ``decode_cycles_per_block``.
``test=pinned``         As ``workload``, with lane ``l`` pinned to slice ``l``.     0.4 s
                        Must reach 3.95 quads a cycle.
``test=random``         3,600 requests on four lanes, half in a small footprint     1.2 s
                        and half in one that conflicts, six descriptors of which
                        three share a base, memory latency 2 to 90 cycles,
                        reordering between IDs, ``ARREADY`` at 70%.
``test=random``         The same with seed 2 (``+seed=2``).                         1.2 s
``test=errors``         Directed error sequences, ``STATUS`` and ``ERROR_INFO``,    0.4 s
                        then 1,200 requests with 15% of reads failing.
``test=config``         Register map, descriptor use, rewrite, invalidation and     1.5 s
                        configuration resets under traffic, and the invalidation
                        sequences of section 3.4.
``test=codes``          128 blocks built from every allocation code in every        0.1 s
                        subblock, every transform and code sequences that run past
                        bit 127, each read in six quads.
``test=resets``         Each reset alone, both together, at minimum length, in      1.7 s
                        each phase of ``cfg_clk_en``, in each cycle of an
                        AXI4-Lite transfer and with ``cfg_clk_en`` held low.
``test=conflict``       Directed cases of the design review, the protocol models'   1.8 s
                        counterexamples, and the fairness and fill stream
                        sequences of section 3.4.
======================  ==========================================================  ======

3.1 Figures
-----------

The runs print the figures below.

==============================  ==================  ============================================  =====
Figure                          Run                 Definition                                    Goal
==============================  ==================  ============================================  =====
``hit_quads_per_cycle``         workload, pinned    Responses over a window of 2,000 cycles that  3.95
                                                    starts 100 cycles into the hit stream,
                                                    divided by 2,000
``hit_latency_cycles``          latency             Largest count of edges from the accepting     10
                                                    edge to the edge that samples ``tex_valid``
                                                    high, over uncontended hits
``decode_cycles_per_block``     fill_stream         Cycles between the responses of blocks 32     4.0
                                                    and 191 of the stream, divided by 159
==============================  ==================  ============================================  =====

The hit latency is counted as in the stage map of the design specification
(section 5.1), where the filter samples ``tex_valid`` at edge 7.

3.2 Directed sequences
----------------------

The directed sequences below cover the findings of the design review. A held
address is one whose read the memory answers only when the sequence lets it.

=====  ==================  ====================================================================
Case   Run                 Sequence and check
=====  ==================  ====================================================================
1      conflict            A and B share a line of slice 1. A1 misses with A's read held, B is
                           parked, A2 follows. All three get their own block's texels, and
                           the reads go out A, B, A.
2      conflict            P's read is held in slice 0 and Q misses on disabled descriptor 6.
                           Q gets ``tex_error``, not before P's read returns, and P its texels.
                           Q's block, once enabled, is fetched and then hit with Q's texels.
2      conflict            A (held), B on A's line and C on another line of slice 5. The
                           reads must go out A, C, B, and each gets its own texels.
3      config              Descriptor 0 caches texture X, ``cfg_rst_n`` is pulsed alone,
                           descriptor 0 is written with texture Y and enabled, before and after
                           the invalidation ends. Requests at the cached coordinates get Y.
4      pinned              Four lanes pinned to four slices, at least 3.95 quads a cycle.
5      fill_stream         One slice, one request a block, no hits, at most 4.0 cycles a block.
6      conflict            R1 (line 10, tag T), R2 (line 10, tag T'), R3 (line 2, tag T) with
                           line 2 holding another block and R1's read held. R3 is fetched and
                           every request gets its own texels.
7      conflict            In every slice, a miss and three requests for its block under
                           four lanes of hits into that slice. Each is answered within the
                           memory latency plus 80 cycles, the block then reads back whole
                           with its own texels, and the only read is that of the miss.
8      conflict            Two and then four descriptors at 16 equal coordinates. After
                           warm-up every request hits in 7 cycles with no read.
R7     errors              SLVERR for A with a secondary of A behind primary P, then DECERR on
                           A's next read with a secondary behind primary Q, then a third read
                           that succeeds with a conflict B parked behind it. A fill that fails
                           with two conflicts parked on its line.
R8     config              ``cfg_rst_n`` alone with misses waiting for fill credits, and
                           ``rst_n`` released about 140 cycles before ``cfg_rst_n`` with requests
                           offered from the first cycle after ``rst_n``.
=====  ==================  ====================================================================

3.3 Protocol model counterexamples
----------------------------------

Each counterexample of the protocol model chapter (section 7) is a named
sequence below. In every one, each request is marked for texels or for
``tex_error`` and must get exactly that, with its own block's texels. A failure
line carries the sequence's name. Blocks are written as descriptor and
(``bx``, ``by``), and A and B always share a line with different tags.

=======  ================================  ========  =====================================================
Section  Name                              Run       Sequence and check
=======  ================================  ========  =====================================================
7.1      ``relookup_secondary``            conflict  Case 1 of section 3.2: A1 with A's read held, B
                                                     parked, A2 parked behind B. Reads go out A, B, A.
7.2      ``valid_locked_secondary``        conflict  Memory latency 2. A1 misses with its read held,
                                                     which is then released at a known edge. B is
                                                     accepted 0 to 8 cycles after A's fill beat and A2
                                                     1 to 3 cycles after B, all 27 pairs, each on new
                                                     tags of line 0 of slice 0.
7.3      ``fill_order_disabled``           conflict  Descriptor 1 disabled. As found: A 1 (0, 0) and
                                                     C 1 (0, 4) get ``tex_error`` and B 0 (13, 0) its
                                                     texels. Then with P's read held between A and C in
                                                     slice 1, so that C's answer arrives after B is
                                                     issued from the head, and C must not be answered
                                                     while P is held. Then with data: A's and C's reads
                                                     held, C released once B's read is out. Reads go
                                                     out A, C, B.
7.4      ``invalidation_unfetched_miss``   config    ``ARREADY`` is held low. A misses in slice 3 and
                                                     its read is offered, with R on disabled descriptor
                                                     6 behind it in the same slice.
                                                     ``CTRL.INVALIDATE`` is written, then descriptor 6
                                                     is staged and enabled, which reads back at once.
                                                     After 60 cycles A is unanswered and ``CTRL`` and
                                                     ``STATUS.BUSY`` read 1. ``ARREADY`` is raised: A is
                                                     read once and gets its texels, R gets
                                                     ``tex_error``, the invalidation ends and
                                                     ``req_ready`` rises. A's memory block is then
                                                     changed: A is read again with the new contents,
                                                     and R's block is fetched under the new fields.
7.5      ``lookup_at_primary_decision``    conflict  A 0 (0, 0) is cached. B (first 0 (32, 0), then new
                                                     tags) and A2 follow on one lane, A2 accepted 1 to
                                                     4 cycles after B. Reads go out B, A.
7.6      ``relookup_filling_block``        conflict  A1, A2, B and A3 on one lane with A's read held:
                                                     A2 is a secondary, B and A3 are parked. Reads go
                                                     out A, B, A.
=======  ================================  ========  =====================================================

3.4 Invalidation and fairness sequences
---------------------------------------

The named sequences below check the invalidation rule of the interface
specification (section 6.5) and a few outcomes that only long streams show.

================================  ===========  ======================================================
Name                              Run          Sequence and check
================================  ===========  ======================================================
``invalidation_under_traffic``    config       800 requests on four lanes at a memory latency of 30
                                               to 90 cycles, ``CTRL.INVALIDATE`` written after 150
                                               cycles. Every request gets its texels, and none is
                                               accepted while ``CTRL`` reads 1.
``invalidation_drain``            config       Reads of four blocks held in four slices, with a
                                               secondary for each, conflicts parked on two of their
                                               lines, and 480 requests kept off those lines, so that
                                               requests wait in the lanes, the slices, the fetch
                                               generator and memory. ``CTRL.INVALIDATE`` is written
                                               once the held reads are out. For 100 cycles nothing is
                                               accepted and no held block is answered. After the holds
                                               are released and the invalidation ends, the memory
                                               blocks of the held and parked blocks are changed, and
                                               each must be read exactly once more and return the new
                                               texels, so a tag written valid after the clear is seen.
``config_reset_clock_stopped``    resets       A block is cached, ``cfg_clk_en`` is held low and
                                               ``cfg_rst_n`` falls alone. ``req_ready`` must be low
                                               from cycle 8 to cycle 47. After the invalidation the
                                               block's memory is changed and the new texels must be
                                               returned.
``response_fairness``             conflict     For every lane and slice, a miss into the slice is
                                               followed on the same lane by 60 hits from the three
                                               slices numbered below it, cyclically. The miss must be
                                               answered within 16 cycles of its latency alone, and the
                                               only read is its own.
``fill_stream_under_hits``        conflict     In every slice, 16 new blocks on one lane at a memory
                                               latency of 4 while three lanes stream hits into the
                                               same slice. Every new block is then read whole with
                                               its own texels, and the only reads are the 16 misses.
``fill_under_full_hits``          fill_stream  In every slice, eight new blocks on lane 0 at a memory
                                               latency of 10 while three lanes stream hits into the
                                               same slice and read its banks in every cycle. Before
                                               each one, another new block is filled with a single
                                               hit timed into its decode. That hit moves the bank
                                               write queue by a different number of entries in each
                                               step, so that the entry left waiting differs from step
                                               to step. A request for the new block is accepted at
                                               the delay after its data beat that the ordering table
                                               of the interface specification (section 8) gives, and
                                               must be answered within the bound given there.
================================  ===========  ======================================================

3.5 Mutants
-----------

The sign-off mutant check on the top was answered with the checks below:

* ``config_reset_clock_stopped`` for a synchronizer of ``cfg_rst_n`` held
  released,
* case 7 in every slice for a fill that wrote a wrong tag,
* ``response_fairness`` for a round-robin mask bit held at 0,
* the release timing of section 2.3 for the core reset synchronizer's second
  stage held released, which makes ``req_ready`` rise two edges early after
  every release of ``rst_n``,
* ``fill_under_full_hits`` for a bank write queue entry whose valid bit is
  cleared outside reset, so that the entry never takes a cycle from the hits
  and the request for the filled block is answered late.

The survivors below show nothing at the ports that the specifications fix.
Every response passes its checks in every run.

=======================================  ==========================================================
Mutant                                   Reason it is not seen
=======================================  ==========================================================
Texel banks, reset of the write age      The entry's age stays at zero, so it never takes a cycle
held                                     from the hits by itself. In ``fill_under_full_hits`` the
                                         waiting words are still written in time, and every
                                         request for a filled block is answered within the bound
                                         of the ordering table. In ``fill_stream_under_hits`` a
                                         few responses move by a cycle, with the same data. The
                                         specifications bound only how late such a response may
                                         come.
Fill owner valid held at 1               The owner valid only qualifies the head of the fill
                                         buffer. The buffer holds an entry only for a read that
                                         its slice sent, because the fetch generator drops a data
                                         beat for a slice with no read in flight. The owner is
                                         therefore always valid while the head is, and the
                                         buffer's assertion of this holds in every run.
=======================================  ==========================================================

4. Coverage of the interface
============================

The table below maps each case of the interface specification's section 8 to
the runs that check it.

==========================================  =========================================================
Case                                        Runs and check
==========================================  =========================================================
Two lanes aim at one slice in one cycle     random, conflict case 7 and workload: any order between
                                            lanes, every response once
Two requests for one block                  codes (six a block), conflict case 1, random
A hit and a fill on one bank                conflict case 7 (bounded answer under a full hit stream),
                                            fill_stream
A request and a fill on one tag index       conflict cases 1 and 6, errors (secondaries), random
Requests for two blocks of one line         conflict cases 1, 2 and 6, errors (B after A), random
A descriptor write during use               config: staging writes ignored, hits after disable still
                                            answered, misses after disable answered ``tex_error``
An invalidation with misses outstanding     config: no acceptance while ``CTRL.INVALIDATE`` reads 1,
                                            every request answered with its texels before
                                            ``req_ready`` rises, misses fetched while it waits,
                                            enables set meanwhile applied at its end, blocks filled
                                            meanwhile read again afterwards (sections 3.3 and 3.4)
``rst_n`` in mid-traffic                    resets: no response for dropped requests, descriptors
                                            kept, a cached block read again; a stale read response
                                            after the release is dropped
``cfg_rst_n`` in mid-traffic                resets, config: accepted requests answered, texels of
                                            the old fields or ``tex_error``, an invalidation follows,
                                            also with ``lite_clk`` stopped
An AXI4 error for a block                   errors: waiting requests answered ``tex_error``, a later
                                            request reads the block again
==========================================  =========================================================

The register map (section 6.2) is checked in the config run: ``ID``, reset
values, reserved bits, byte strobes, SLVERR for unmapped offsets with no
effect, ``STATUS`` bits set and cleared by writing 1, ``ERROR_INFO`` after
SLVERR and DECERR, and ``BUSY`` during an invalidation.

5. Running
==========

The make include ``tests/bench/bench.mk`` provides the targets below.

=================  ==================================================================
Target             Action
=================  ==================================================================
``bench-model``    Builds and runs the model's self-test: the fold properties over
                   every block of 256 x 256 (every block for the inverse), and
                   hand-computed decode, address and quad examples
``bench-build``    Builds the testbench as the sign-off check does
``bench-runs``     Runs every entry of ``BENCH_RUNS`` and prints the figures
=================  ==================================================================

The simulator's own four-state runs are in the tools folder.
The stepping B0 meaning of code 7 is selected by the define ``STEPPING_B0``
or the plusarg ``+stepping=B0``.

6. Not tested
=============

The following are not checked by this testbench:

* Mode ``shift``: ``test_mode`` and ``scan_en`` are held at 0 and
  ``scan_out`` is not judged.
* That ``req_ready`` does not depend on ``req_valid`` in the same cycle.
* The exact cycles of an invalidation and of the reset pipelines, beyond the
  rules of section 2.3.
* The order of responses from different slices on one lane, beyond the bound
  of ``response_fairness``, and the cycle in which a fill word that waits
  behind hits is written. The interface leaves the first free, and no port
  shows the second except through the bound of case 7.
* Writes to the read-only registers ``ID`` and ``ERROR_INFO``, whose response
  the interface does not give, and the staging registers after ``cfg_rst_n``.
* Descriptor rewrites that break the order of the interface specification
  (section 6.3), whose outcome is not defined.
* Random start states, which the sign-off check applies to the netlists.
