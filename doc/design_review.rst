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
L1     Every row channel carries 343 wires across  Serious   The slice routes on M2 to M5 and     Route trials groute-4 (before: channels
       the boundary between the slice columns                keeps M6 for its supply straps, so   113% to 142%) and groute-6 (after:
       (a west slice's response, an east slice's             the top crosses the slices on M6;    channels 60% to 76%, no section over);
       request and miss, the row's fill bus)                 one fill register with placed        detailed route trial of the placed top,
       before any local wiring, 85% of its 405               buffers, lane outputs in the east    0 violations
       usable tracks against the plan's 75%, so              strip (section 6)
       the top cannot route on its first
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

6. Review of the layer change
=============================

The fix of case L1 changes the plan: slice signals on M2 to M5, the top
across the slices on M6 and M7, one fill register for all slices with two
placed buffers a bit, and the lane outputs in the east strip level with
their pins. It was reviewed as the plan was, by a reviewer with no part in
it, against the requirements, the plan and the route trials.

=====  ==========================================  ========  ===================================  ==========================================
No.    Failing case                                Severity  Fix or reason for none               Test or run
=====  ==========================================  ========  ===================================  ==========================================
C1     The trial quoted for the change kept the    Serious   The committed flow's own trial is    Run groute-6: channel 2 at 76% against
       texel bands; the even pins of the change              the figure of record                 75%; ``check-top-groute`` fails on it
       put channel 2 at 79%, over the plan's 75%
C2     The router's own overflow (1,929 tracks,    Serious   The trial's verdict now counts the   Run groute-6: 1,053 tracks over at the
       over slice 3's east edge and in the                   router's total; the arbiters stand   strip's edge beside row 1; the detailed
       strip) was hidden by the channel and                  in their channels and the timing-    route trial ends with 0 violations
       strip sections; repair's repeaters                    driven placement that added the
       crowded the strip                                     repeaters is dropped. Open while
                                                             the router reports overflow.
C3     The fill path from its register to the      Minor     Buffers moved to channels 1 and 2    Flat timing of the fill paths at SS
       farthest slice takes 675 ps at SS, 275 ps             took channel 2 to 94% and were
       more than the slice's 400 ps input budget             put back. The paths meet timing
                                                             (+66 ps); the slice's budget is
                                                             not tightened
C4     Clusters were spread over a shorter span    Minor     Each cluster level follows its own   Placement stage, clusters within one
       than their pins, up to 25.5 um off                    pins                                 slot of their pins
C5     Top M6 wires over the slice's M5 signals    Minor     None yet: neither level's            Not run: a flat extraction of an east
       and clock couple into nets whose                      extraction sees the other; the       slice with the top's wires above it
       parasitics neither level extracts                     slice keeps 6 ps of hold margin
C6     The signed-off A0 and B0 slices used M6,    Minor     Slice A0 signed off again and B0's   Sign-off runs signoff-a0-2 and the B0
       so their records no longer describe the               ECO run again on the new A0          ECO's run
       slice
C7     The top put no buffer on its ports, which   Serious   Every port gets a buffer; the texel  Sign-off ``electrical`` passes (run
       the electrical sign-off asks for                      outputs' buffers join their lane     signoff-top-2)
                                                             output clusters
C8     After the clock tree, ``test_mode`` to      Minor     The repaired and routed top meets    Sign-off ``slack`` passes in both modes
       ``tex_valid`` missed its 1,313 ps bound               the bound                            (run signoff-top-2)
       by 268 ps on an early tree
=====  ==========================================  ========  ===================================  ==========================================

