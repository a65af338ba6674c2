.. ===========================================================================
.. model.rst  Murphi models of the slice miss protocol
.. ===========================================================================

===============
Protocol models
===============

1. Models
=========

The miss protocol of a slice is checked by two Murphi models. The message
model follows every request, miss, fill and answer as a message between the
tag unit, the miss queue, the fetch generator and memory, one step at a
time. The pipeline model follows the tag pipeline of one slice cycle by
cycle: the tag SRAM port, the bypass, the miss queue head, the decoder, the
bank write queue and the bank port. Both models follow the miss ordering
rules of the Balistes-TDU design specification (section 6), and the pipeline
model also follows its tag pipeline (sections 5.2 to 5.7).

``make model`` builds and runs both models outside CI. Each model is
translated by rumur 2025.02.02, compiled with ``cc -O2 -mcx16`` and explored
exhaustively on four threads. A run fails when a property fails, when a
cover point is never reached, or when it runs for more than 300 s.
``make model-counterexamples`` switches off one rule at a time and passes
only when each variant fails with its expected counterexample, which it
prints as a sequence of rules. Variants run on one thread, so each trace is a
shortest one and the same on every run.

1.1 Sizes
---------

Both models use the smallest configuration in which requests collide on one
line while a second line keeps serving. The sizes are listed below.

==========================  =============  ==============  ===============
Parameter                   Message model  Pipeline model  Design
==========================  =============  ==============  ===============
Lines                       2              2               64
Tags per line               2              2               2^19
Requests in a run           5              6               unbounded
Miss queue entries          4              4               32
Fill credits                2              2               16
Bank words per block        1              4               4
Bank write queue            2 blocks       8 words         8 words
Bank write wait limit       none           3 cycles        8 cycles
Invalidations               1              none            any
==========================  =============  ==============  ===============

The wait limit is 3 because six requests cannot produce the eight back-to-back
bank reads that the design's limit of 8 needs. Texels are represented by the
identity of their block, and a bank read compares all four words of the
line, which covers every quad position.

2. Message model
================

The message model is ``model/murphi/tdu_miss_messages.m``. The messages it
follows are listed below.

==========================  ========================  ========================
Message                     From                      To
==========================  ========================  ========================
Request lookup              request lane              tag unit
Primary miss                tag unit                  miss queue, send order,
                                                      fetch generator
Secondary miss              tag unit                  miss queue
Park (re-lookup entry)      tag unit                  miss queue
Fetch (AR)                  fetch generator           memory
Fill, data or error         memory                    fetch generator, fill
                                                      buffer
Disabled-descriptor answer  fetch generator           fill buffer
Replay                      queue head                banks
Invalidation                control                   slice
==========================  ========================  ========================

A handler that receives a message its state does not expect raises an error:
a fill with no miss outstanding, a fill matched to an entry that waits for no
fill or has left the queue, a re-lookup entry marked ready, a re-lookup at
the head that finds its line pending, and a tag clear while anything is in
flight. Lookup, fill decode and the bank writes of a block are single steps.
The descriptor of the second tag is enabled or disabled for a whole run,
chosen at reset, and every read can return data or an error. One
invalidation can be requested at any time. It waits until every accepted
request is answered and the slice is idle, and it then advances a memory
generation, so a block cached before the clear is caught if it is ever
returned afterwards.

The model leaves out the configuration side (register writes,
``cfg_rst_n`` and enables that change during a run), the request
distributor and the response crossbar, and other slices. One lane feeds one
slice, and the fetch generator serves only that slice, because the
round-robin among slices does not change the order of one slice's answers.

3. Pipeline model
=================

The pipeline model is ``model/murphi/tdu_tag_pipeline.m``. One firing of its
clock rule is one core cycle. Requests arrive, the fetch generator takes
misses and memory returns reads between clock edges, after any delay.

The tag SRAM port serves one of the sources below each cycle, in priority
order. A tag write reaches the SRAM in the cycle after its decision, and in
that cycle it bypasses to the lookup in L2 when the line matches.

========  ==================================================================
Priority  Tag port source
========  ==================================================================
1         Pending write of a primary decided at L2 in the previous cycle,
          from a new lookup or from the head's re-lookup
2         Valid write of a fill whose last word is in the banks. Its
          secondaries become ready and its primary may then leave.
3         Idle write of a failed fill. The primary is answered with an
          error and its secondaries are set to error in this cycle.
4         Re-lookup read of the queue head
5         New lookup, when the queue has room for it and for the lookup in
          L2, and no replay or forced write holds it
========  ==================================================================

The bank port serves one of the sources below each cycle, in priority order.

========  ==================================================================
Priority  Bank port source
========  ==================================================================
1         Hit decided at L2
2         Write that has waited the limit, or a full write queue. Its
          condition holds the new lookup one cycle ahead.
3         Replay of a ready head entry
4         Oldest waiting write, or the decoder's word directly when the
          queue is empty
========  ==================================================================

A block is taken by the decoder only when the write queue has room for its
four words, and the primary is answered from the captured words in the
cycle of the last one. Response slots are represented by one permission a
cycle, chosen by the environment, which goes first to a fill's answer, then
to a replay, then to a new lookup. Disabled-descriptor answers reach the
slice as error fills in send order.

The model leaves out the input buffer and its credits, the output register
and response link, tag clears at reset and invalidation, and the decoder's
internal stages. The four bank write queues are one queue, because every quad
reads all four banks.

4. Properties
=============

The properties below are checked in both models unless noted.

====================  ========================================================
Property              Check
====================  ========================================================
Data                  A hit, a replay or a captured answer returns the block
                      that the request named, and in the pipeline model
                      every word of the line is of that block.
Error                 ``tex_error`` is returned only from a failed fill
                      (AXI4 error or disabled descriptor) of the block that
                      the request named.
Order                 Every fill is matched to an entry of the block it was
                      read for.
Ownership             A bank word is written only while the tag word is
                      pending for the block being written, and an error
                      fill finds its line pending for it. Only entries of
                      the pending tag wait on a fill. In the message model a
                      pending line always has its primary in the queue.
No duplicate          An answer for a request already answered is an error.
No lost response      When the slice is idle, no request is outstanding.
Deadlock              From every reachable state, a state in which every
                      request is answered and the slice is idle can be
                      reached. In the message model, a state with no
                      enabled rule is also an error.
Coverage              Every lookup outcome, replays of secondaries,
                      re-lookup replays, primaries issued from the head and
                      error answers to secondaries must each be reached. The
                      message model also needs a disabled-descriptor answer
                      held behind a read and an invalidation of a valid
                      line, and the pipeline model a bypass, a write held
                      by a read and a write forced after waiting.
====================  ========================================================

5. Results
==========

The runs below were made on four threads (variants on one), on a machine
shared with other jobs. Times are wall-clock seconds, including the
liveness pass.

=====================================  ==========  ==========  =====  ===========
Run                                    States      Rules       Time   Result
=====================================  ==========  ==========  =====  ===========
Message model                          1,523,862   4,067,632   43 s   holds
Pipeline model                         2,476,539   8,009,434   75 s   holds
Message, rule 2 off                    806,047     1,973,999   6 s    data
Message, send order off                176,218     401,815     1 s    order
Message, fetch held in invalidation    101         111         0 s    deadlock
Pipeline, rule 2 off                   1,689,464   5,151,084   15 s   data
Pipeline, bypass off                   1,835,865   5,412,902   17 s   data
=====================================  ==========  ==========  =====  ===========

For a variant, the counts are the states explored before the failure. Every
assertion, invariant, cover point and the liveness property of both models
was also seen to fail on a copy of the model with one rule broken.

6. Findings and decisions
=========================

6.1 Rules confirmed
-------------------

A miss whose tag equals its line's tag becomes a secondary only when the
queue holds no re-lookup entry for the line (rule 2). The message model
finds the pending form of the fault (section 7.1) and the pipeline model the
form in which the line is already valid but locked (section 7.2). Both
secondary rows of the decision table need the condition.

Fills must be matched to the send order FIFO (rule 5), because a primary
issued from the head goes out after younger primaries (section 7.3). This
includes disabled-descriptor answers, which the fetch generator holds until
every earlier read of the slice has returned. The models count such an
answer against a fill credit, like a read.

The bypass of a tag write to the lookup in L2 is needed (rule 7). Without
it, a request that read the tag SRAM in the cycle of another block's primary
decision takes the old valid word, becomes a ready secondary and is replayed
from the other block (section 7.5).

6.2 Changes needed
------------------

The Balistes-TDU interface specification (section 6.4) says that no miss is
fetched while an invalidation is requested or running. An invalidation waits
for every accepted request, so a miss accepted before it but not yet taken by
the fetch generator is never answered, and the invalidation never ends
(section 7.4). The fetch generator must keep taking and issuing misses while
an invalidation drains. Only enable writes are deferred.

The specification's sections 5.3 and 5.4 say that every entry waiting on a
line becomes ready or failed when its fill completes or fails. A re-lookup
entry must never be marked, even one of the same line and tag. A copy of the
message model that marked such an entry ready replayed it after another
block had taken the line (section 7.6). The text should read "every
secondary waiting on the line, and its primary".

6.3 Decisions
-------------

A primary stays in the queue until its fill has completed or failed. With
that rule a re-lookup at the head never finds its line pending, so the
models treat that case as an error instead of a wait. A pending line with
another tag is then always locked by its primary, and the last row of the
decision table (parked) covers it.

A completed fill waits at most one cycle for the tag port, behind a
primary's pending write, so one completion register in the slice is enough.
The pipeline model checks that no completion is overrun.

The tag clear of an invalidation waits for the slice's ``idle``. Because a
primary leaves only after its fill is complete, an empty queue with an empty
fill buffer means that no bank write is outstanding.

7. Counterexamples
==================

Each case below is a directed test for the top-level testbench. Block
coordinates are given as descriptor and (``bx``, ``by``). With the folds of
the specification (section 3.1), blocks 0 (0, 0) and 0 (32, 0) share slice
0 and line 0 with different tags, and block 0 (8, 0) is on line 1 of slice
0. Blocks 1 (0, 0) and 0 (13, 0) share slice 1 and line 8, and block 1 (0, 4)
is on line 40 of slice 1. Every block has distinct contents in memory.

7.1 Secondary behind a re-lookup entry
--------------------------------------

Found by the message model with rule 2 switched off.

1. Request A1 for A = 0 (0, 0). It misses, and A is fetched.
2. Request B for 0 (32, 0) while A is pending. It is parked.
3. Request A2 for A while A is pending. B's re-lookup entry is queued, so A2
   is parked too.
4. A's read returns. A1 is answered, the words are written and the tag word
   becomes valid for A.
5. A1 leaves. B at the head reads valid A, is issued as a primary and is
   fetched. B is answered and its words are written.
6. Expected: A2 at the head reads valid B, is issued as a primary, fetches A
   again and is answered with A's texels. Without the rule, A2 is a
   secondary and is replayed with B's texels.

7.2 Secondary on a valid locked line
------------------------------------

Found by the pipeline model with rule 2 switched off.

1. Request A1 for A = 0 (0, 0). It misses, and A is fetched.
2. While A's words are still being written, request B for 0 (32, 0). The
   line is pending for A and locked by A1, so B is parked.
3. Request A2 for A so that it reaches L2 after A's tag word is valid and
   before B is issued from the head. The line is valid for A and locked by
   B's entry, so A2 is parked.
4. B at the head reads valid A, is issued as a primary, is fetched and
   completes.
5. Expected: A2 fetches A again and is answered with A's texels. Without the
   rule, A2 is a ready secondary and is replayed with B's texels.

In the trace, B is looked up in the cycle of A's last bank word and A2 two
cycles later. The test sweeps B from A's fill return to eight cycles after
it, with A2 one to three cycles after B.

7.3 Fill matched by queue position
----------------------------------

Found by the message model with fills matched by queue position. Descriptor
1 is disabled and descriptor 0 is enabled.

1. Request A for 1 (0, 0). It misses, and the fetch generator answers it
   with an error.
2. Request B for 0 (13, 0) on A's line. It is parked.
3. Request C for 1 (0, 4) on line 40. It misses, and its miss is sent second
   and answered with an error.
4. A's error answer arrives. A is answered with ``tex_error`` and the line
   becomes idle.
5. A leaves. B at the head reads idle, is issued as a primary and is
   fetched, third in the send order.
6. Expected: C is answered with ``tex_error`` and B with its texels. By queue
   position, C's error answer would be given to B, whose descriptor is
   enabled.

The same holds with data for A and C when C's read returns after B is
issued from the head.

7.4 Invalidation with a miss not yet fetched
--------------------------------------------

Found by the message model with misses held during an invalidation.

1. Hold ``m_axi_arready`` low. Request A for 0 (0, 0). It misses.
2. Write 1 to ``CTRL.INVALIDATE``.
3. Raise ``m_axi_arready``.
4. Expected: A is fetched and answered, the tags are cleared,
   ``CTRL.INVALIDATE`` reads 0 and ``req_ready`` rises. With misses held,
   A is never answered and the invalidation never ends.

7.5 Lookup in the cycle of a primary decision
---------------------------------------------

Found by the pipeline model with the tag write bypass switched off.

1. Request A1 for A = 0 (0, 0) and wait until it is answered and its line is
   valid.
2. Request B for 0 (32, 0) and A2 for A on consecutive cycles into slice 0.
3. B misses at L2, and its pending write reaches the tag SRAM one cycle
   later. A2 read the tag SRAM in the cycle of B's decision.
4. Expected: the pending write bypasses to A2 at L2, A2 is parked, fetches A
   again after B completes and is answered with A's texels. Without the
   bypass, A2 sees valid A, becomes a ready secondary and is replayed with
   B's texels.

7.6 Re-lookup entry of the filling block
----------------------------------------

Found by a copy of the message model in which a fill's completion also marks
re-lookup entries of its line and tag.

1. Request A1 and A2 for A = 0 (0, 0). A1 misses and A2 is a secondary.
2. Request B for 0 (32, 0). It is parked.
3. Request A3 for A. B's entry is queued, so A3 is parked.
4. A's read returns. A1 and A2 are answered.
5. B at the head is issued as a primary, is fetched and completes.
6. Expected: A3 at the head reads valid B, fetches A again and is answered
   with A's texels. If A's completion marked A3 ready, A3 is replayed with
   B's texels.
