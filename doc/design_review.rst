.. ===========================================================================
.. design_review.rst  Findings of the plan's design review
.. ===========================================================================

==========================
Balistes-TDU design review
==========================

1. Scope
========

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding below is a failing case worked through the plan, with the
fix that the specification now carries and the test or run that covers it.
Runs of the top-level testbench are named by their plusargs (``test=NAME``).
A second reading of the fixed plan found cases S1 to S5.

2. Serious findings
===================

The serious findings are listed below.

=====  ==========================================  ===================================  ==========================================
No.    Failing case                                Fix                                  Test or run
=====  ==========================================  ===================================  ==========================================
R1     Fills served only at the miss queue head    Fills decoded in arrival order,      ``test=fill_stream`` prints
       took about 10 cycles a block (18 under      entry released at once; only         ``decode_cycles_per_block``
       hits) against 4                             replays wait for the head            (at most 4.0)
R2     A conflict held the whole slice for a       Conflicts parked in the queue as     ``test=random`` (conflicts under
       memory round trip, and in-order lanes       re-lookup entries; other lines       four-lane traffic); message model
       fell to about 0.14 quads a cycle            keep flowing
R3     Line and slice ignored the descriptor,      Folds include the descriptor;        ``test=conflict`` case 8 (two and four
       so equal coordinates of two textures        slice and line one-to-one over a     descriptors at equal coordinates);
       always conflicted                           16x16-block square                   reference model self-test of the folds
R4     One response register per slice at the      Credit links with receivers sized    ``test=pinned`` (at least 3.95 quads
       crossbar halved the rate under refusals     to the round trip                    a cycle); ``test=random`` scoreboard
R5     A held request's tag word was taken from    No request held in the tag           ``test=conflict`` case 6; pipeline model
       the shared SRAM output, giving a false      pipeline; parked entries read the
       secondary                                   tag word again; tag-write bypass
R6     Replays had no bank cycle and starved       Replay port ahead of new lookups     ``test=conflict`` case 7 (miss under a
       under hits or deadlocked                                                         sustained hit stream, bounded answer)
R7     An AXI4 error left the tag word pending     Error writes the tag idle, answers   ``test=errors``; message model
       and hung later requests                     every waiter with ``tex_error``
R8     A configuration reset cleared the           Reset clears the enables; misses     ``test=config``
       descriptors while misses waited, caching    on a disabled descriptor answered
       blocks fetched from base 0                  with ``tex_error``
R9     Synchronous resets left ready outputs       Handshake outputs gated by the       ``test=resets`` (no handshake while
       high for the pipeline's length after        synchronizer's asynchronous output   a raw reset is low)
       assertion
R10    The edge strips and channels could not      North-south buses on M7 corridors,   Global route of the top on its first
       carry their traffic                         channels recounted, balanced         floorplan, overflow per channel; the
                                                   crossing traffic                     floorplan check in CI
R11    Next-pointer logic at every reachable       One position select, one length      Unpacker cell difference between A0
       start made the B0 change 380 cells          decode, a select among per-code      and B0 (limit 200); the ECO's frozen
                                                   sums                                 check
R12    The IR-drop split did not match measured    0.5% slice, 2.5% top, sources        Static IR drop at both levels with
       drops at either level                       under each bump pad                  the workload's power
=====  ==========================================  ===================================  ==========================================

3. Minor findings
=================

The minor findings are listed below.

=====  ==========================================  ===================================  ==========================================
No.    Failing case                                Fix or reason                        Test or run
=====  ==========================================  ===================================  ==========================================
m1     A 21-bit miss could not name the block      Miss carries descriptor and block    ARADDR checked against the model in
                                                   coordinates (25 bits)                every run
m2     Eight fill credits covered only a           16 fill entries, 32 queue entries    ``test=random`` at the memory model's
       64-cycle round trip                                                              latency
m3     Six slices with a 3-bit fold loaded two     6-bit fold modulo 6                  Not built: eight slices chosen
       slices twice as hard
m4     A descriptor written in several words was   Fields take effect on the enabling   ``test=config`` (rewrite while misses
       torn by a fetch between them                write                                wait)
m5     52% slice utilization held only before      Measured on the routed slice         Floorplan check in CI; final
       taps and layout growth                                                           utilization at sign-off
m6     Slice views written with the port driver    Views from an SDC without the        Flat timing script against the top's
       hid 23 ps of top hold                       driver, one corner a session         sign-off
m7     In shift mode the flow saw no clock         Flow SDC leaves ``scan_en`` and      Shift hold at FF in sign-off
       through the ICGs                            ``test_mode`` free
m8     Invalidation drained only the queues        Lanes stopped, every accepted        ``test=config`` (invalidation with
                                                   request answered first               requests in every stage)
m9     Single-beat reads use half an LPDDR5X       No change: the requirements fix      None
       burst                                       one 16-byte return a cycle
=====  ==========================================  ===================================  ==========================================

4. Second reading
=================

The cases below were found by a second reading of the fixed plan.

=====  ==========================================  ========  ===================================  ==========================================
No.    Failing case                                Severity  Fix                                  Test or run
=====  ==========================================  ========  ===================================  ==========================================
S1     A secondary queued behind a parked miss     Serious   Rule 2 only when the queue holds     ``test=conflict`` case 1; message model
       for the same line was replayed from the               no re-lookup entry for the line      counterexample with the rule removed
       other block's data
S2     Fills matched by queue position took the    Serious   Send-order FIFO in each slice; the   ``test=conflict`` case 2; message model
       wrong line after a disabled-descriptor                fetch generator answers in send      counterexample with position matching
       error or a primary issued from the head               order, errors included
S3     After a configuration reset alone, a new    Serious   The reset requests an invalidation,  ``test=config`` (configuration reset
       descriptor hit the old texture's blocks               and no enable takes effect before    alone, then a new texture at cached
                                                             it ends                              coordinates)
S4     Two credits a link gave two transfers in    Serious   Four entries and credits a link,     ``test=pinned``
       three cycles                                          the counted round trip
S5     Single-port banks needed five cycles a      Serious   The primary's quad is captured from  ``test=fill_stream``
       block in a fill stream                                the decoder output; no bank read
=====  ==========================================  ========  ===================================  ==========================================

5. Found in layout
==================

The cases below were found by the first layouts of the fixed plan.

=====  ==========================================  ========  ===================================  ==========================================
No.    Failing case                                Severity  Fix or reason for none               Test or run
=====  ==========================================  ========  ===================================  ==========================================
L1     Every row channel carries 343 wires across  Serious   None yet. Texel pins by bit, the     Global route of the top (runs groute-2
       the boundary between the slice columns                crossbar inputs under their slices   and groute-3): channels 114% to 137%,
       (a west slice's response, an east slice's             and an empty east strip cut the      router overflow 64,100 tracks. The top
       request and miss, the row's fill bus)                 overflow by a quarter. Two           stays open until the plan changes.
       before any local wiring, 85% of its 405               crossbar entries or a fill bus
       usable tracks against the plan's 75%, so              shared by two rows still leave the
       the top cannot route on its first                     channels at 99% to 114%.
       floorplan
L2     Four-entry crossbar inputs (case S4) make   Minor     Accepted: the round trip needs the   Top synthesis (22,870 cells)
       the response crossbar 12,400 cells, twice             entries; the top's estimate is
       its plan                                              raised to 22,500
L3     Reset pipeline stages without an            Serious   The pipeline stages and the slice's  Gate-level runs of sign-off from random
       asynchronous assertion held a stale                   reset port register assert with the  and all-ones starts
       release at power-up, so logic behind them             reset port
       ran before the reset reached it
L4     Holding misses during an invalidation       Serious   Misses are fetched under the         Message model with the rule removed
       deadlocks the drain, because an accepted              enables in force; an enable set      (deadlock); ``test=config``
       miss is never answered                                meanwhile waits for the end
=====  ==========================================  ========  ===================================  ==========================================
