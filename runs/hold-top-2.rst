.. ===========================================================================
.. hold-top-2.rst  Hold buffers of the routed top on run route-top-4
.. ===========================================================================

=========================================================
Run hold-top-2: hold buffers of the route-top-4 layout
=========================================================

1. What ran
===========

The routed top of run route-top-4 (``build/pnr/top/8_final.odb``, with the
slice views of the same build) holds 8,722 hold buffers: 2,428 from the
clock tree stage and 6,294 from the route stage. Run hold-top-1 counted
8,095 on the layout before route-top-4. The script and the flow's
constraints are the same as in hold-top-1. The layout was made at commit
8aad0c0 and this report ran at commit 1ef57d5. Each buffer was put in the
group of the worst hold path through it, on the flow's constraints and the
final stage's SPEF, with SS and FF loaded together. Every such path is
worst at FF::

   make report-top-hold-buffers HOLD_OUT=build/h-hold2 HOLD_THREADS=2

The same script ran on the route stage's database with the router's
global-route estimates, which stand in for the wires that the route
stage's first repair saw::

   make report-top-hold-buffers HOLD_OUT=build/h-hold2-groute HOLD_STAGE=7_route \
        HOLD_PARASITICS=global_routing HOLD_THREADS=2

The route stage's database holds the same 8,722 buffers, because the final
stage only swapped the threshold of 58 cells. A dry run of both targets
showed no layout stage or synthesis, and nothing in ``build/pnr`` was
rebuilt. Both sessions ended with their report line.

Against hold-top-1 the layout differs from the clock tree on. Route-top-4
feeds lane 0's output clock gate from its own copy of the feed buffer beside
lane 2's gate, on the tap of channel 2, and removes the emptied branch of
the north tap. The clock tree, route and final stages ran anew with their
own hold repairs, and the final stage swapped the threshold of 58 cells
under the coupling bound.

Skew, mid skew and the counting of slice registers and input ports are
taken as in run hold-top-1.

2. Result
=========

The counts and skews per group are given below. A path is short when its
slack, less the delay of its own hold buffers, is below the 6 ps margin,
and a buffer is surplus when its path would meet the margin without any of
its buffers.

==========================  =======  =====  =====  =====  ====  =============  =====  =======
Group                       Buffers   Tree  Route  Paths  Skew  Mid skew       Short  Surplus
==========================  =======  =====  =====  =====  ====  =============  =====  =======
Input ports                   1,908  1,348    560    539  41.7  -11.1 to 3.3     500       48
Slice outputs into the top    2,969     76  2,893  1,258  29.2  -14.1 to 18.4      0    2,969
Scan                          2,880    933  1,947  1,813  12.7  -18.5 to 25.8    684    1,239
Synchronizers and resets         36     21     15      9  31.8  -14.5 to 16.4      6       10
Other                           929     50    879    551  17.2  -9.4 to 43.4       9      876
Total                         8,722  2,428  6,294  4,170  21.4  -18.5 to 43.4  1,199    5,142
==========================  =======  =====  =====  =====  ====  =============  =====  =======

Skew is the median over the group's paths in ps, mid skew its range. Of
the other group, 927 buffers lie on paths between top registers and 2 on
paths to output ports, and no buffer lies on a path into a slice input.
The report's bins by skew put 1,363 of the input-port buffers at 40 to
50 ps and 1,476 of the slice-output buffers at 30 to 40 ps.

The route stage's buffers come from three repairs, which the sequence of
instance names separates. 5,385 were put in by the repair on the global
routes, 907 by the first repair round on the extracted wires after detailed
routing, and 2 by the fourth round.

The two runs compare as follows.

==============================================  ===============  ===============
Figure                                          hold-top-1       hold-top-2
==============================================  ===============  ===============
Hold buffers, clock tree and route stages       2,672 + 5,423    2,428 + 6,294
Input ports                                     1,494            1,908
Slice outputs into the top                      2,748            2,969
Scan                                            2,862            2,880
Synchronizers and resets                        45               36
Other (to output ports)                         946 (57)         929 (2)
Buffered paths, short without their buffers     3,560, 1,212     4,170, 1,199
Surplus buffers                                 4,513            5,142
Buffered paths at FF: least, 10%, median        +10.1, +20.7,    +9.2, +23.1,
                                                +45.3 ps         +44.7 ps
Slices against capture registers, FF, SPEF      -11.7 to +6.0    -11.3 to +2.9
The same on the global routes                   -2.1 to +21.8    +0.3 to +22.2
==============================================  ===============  ===============

Run route-top-4 gives 2,424 + 6,602 buffers for its layout. Those are the
sums of the stages' ``Inserted ... hold buffers`` lines. The route stage's
sum takes in the 307 buffers of a setup repair that was taken back and the
one buffer of round 3, which was undone, and the clock tree stage's DEF
holds four hold buffers more than its log reports.

3. Causes
=========

**Input ports.** The mid skew of these paths is -11.1 to +3.3 ps, so the
tree is still balanced against the mean register arrival. The check sees
29.5 to 46.6 ps of skew, about 6 ps more than in hold-top-1, because the
timer gives no reconvergence credit between the reference register and the
capture register, so the whole 5% derate of both clock paths counts, with
the 10 ps hold uncertainty on top. The ports'
arrival at FF, which is their launch in the check, fell from 254.4 to
254.8 ps to 248.8 to 249.2 ps, while their capture registers are at 281
to 296 ps (284 to 302 ps before). The request ports (``req_block_x``,
``req_block_y``, ``req_tag``, ``req_valid`` and the others) carry 1,157
buffers against 683, and ``req_valid`` now has 57 buffered paths against
9. 500 of 539 paths are short without their buffers. The least
slack of all buffered paths is on this group::

   req_block_y[4]  ->  g_lane[0].u_lane.skid_entry[39]$_DFFE_PP_/D
   slack +9.2, bare -18.5, skew +45.9, mid skew +2.6

This is the endpoint that the route stage's repairs could not bring to the
margin (section 4). These buffers stay for as long as the minimum input
delay is 0 ps.

**Slice outputs into the top.** On the final wires the slices' registers
see the edge within -11.3 to +2.9 ps of the top registers that capture
their outputs, and no path of 1,258 is short (least bare slack +9.9 ps),
so all 2,969 buffers are surplus. 2,596 of them were put in by the repair
on the global routes and 297 by the first round on the extracted wires. On
the global routes the slices' registers are ahead of their capture
registers by more, as the table below shows for FF (mid arrivals, ps).

==========  =============  ==========  =============  ==========
Slice       Global routes  SPEF        Global routes  SPEF
            hold-top-1     hold-top-1  hold-top-2     hold-top-2
==========  =============  ==========  =============  ==========
u_slice_0   +17.2          +6.0        +8.6           +0.5
u_slice_1   +9.9           -3.3        +4.6           -8.1
u_slice_2   +17.1          +0.9        +15.7          -1.8
u_slice_3   +6.3           -4.1        +6.9           -4.4
u_slice_4   +11.3          -1.3        +9.8           -3.1
u_slice_5   +21.8          +3.5        +22.2          +2.9
u_slice_6   +3.1           -9.9        +6.2           -11.1
u_slice_7   -2.1           -11.7       +0.3           -11.3
==========  =============  ==========  =============  ==========

A positive figure means that the slice launches before the top captures.
Route-top-4 changed one clock gate's feed and left the slices' balance as
it was, so the cause found in hold-top-1 stands: the repair on the global
routes sees each slice's registers well ahead of its tap's registers, and
the final wires do not. The route stage's own lines show it for slice 5 at
FF, before and after routing::

   clock repaired FF clkbuf_tap_2: ... u_slice_5/clk 177.6 + 110.9 (-18.9)
   clock routed FF clkbuf_tap_2: ... u_slice_5/clk 165.8 + 110.9 (-0.1)

On the global routes 313 of 1,265 slice-output paths are short without
their buffers (397 of 976 in hold-top-1). The script's model, at one buffer
per 14.3 ps of shortfall, has 380 buffers on the slices' outputs on the
global routes, and 70 with each slice moved later by its gap there (5 to
22 ps, slice 7 not moved). The same moves on the final wires would leave
the slices 9 to 19 ps late against their capture registers. The setup
slack out of the slices at SS is now 107 to 251 ps (195 to 279 ps in
hold-top-1) and the hold slack into them 35 to 83 ps at FF, so there is
still room for it.

**Scan.** Shift paths run from ``QN`` to ``SI`` with no logic between, and
the chains cross from one gated branch or tap to another, which gives mid
skews of -18.5 to +25.8 ps. 684 of 1,813 paths are short without their
buffers and stay. 1,239 buffers are surplus on the final wires, 401 more
than in hold-top-1. The route stage put 1,947 buffers here, 426 of them in
the first round on the extracted wires, and 330 of those 426 are surplus.

**Synchronizers and resets.** Seven of the nine paths start at ``rst_n``,
``cfg_rst_n`` or ``test_mode`` and end on the synchronizers and the reset
pipeline, with the ports' minimum delay of 0 ps. Without their buffers
their slack would be -52.0 to +7.4 ps, and six of them would be short.
These stay for the same reason as the input ports.

**Other.** Most are crossbar paths, 362 buffers from the input entries to
the lane output registers in the east strip and 311 between input entries,
with mid skews of up to +43.4 ps. Nine are short without their buffers, for
example::

   u_resp_xbar.g_input[1].held_entry[126]$_DFF_P_/QN  ->  u_resp_xbar.g_lane[1].out_data[126]$_DFF_P_/D
   slack +95.4, bare -19.5, skew +80.9, mid skew +43.3

The other 876 buffers of this group are surplus on the final wires. The
paths to output ports lost 55 of their 57 buffers. Lane 0's output
registers, whose gate now has its own feed buffer beside lane 2's gate,
launch at 252 to 254 ps at FF (266 to 277 ps in hold-top-1), and the check
puts the ``tex_data`` ports' capture at 266.8 ps against 290.4 ps. The two
paths that keep a buffer (``tex_data[69]`` and ``tex_data[73]``) fell from
about 22 ps of skew to 14 ps.

4. The repair's margin
======================

On this layout the route stage's repair on the global routes found 640
endpoints short and stopped below the margin, with 5,385 buffers::

   [INFO RSZ-0046] Found 640 endpoints with hold violations.
       final |     709 |    5385 |            0 |    +0.4% |   2.915 |   0.000 | g_lane\[0\].u_lane.skid_entry\[39\]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The stage then repaired on its own extraction of the routed wires, where
the same endpoint stood at -4.6 ps. The first round added 897 and 10
buffers and left it there::

   [INFO RSZ-0046] Found 5 endpoints with hold violations.
       final |      65 |     897 |            0 |    +0.1% |  -4.572 |  -4.572 | g_lane\[0\].u_lane.skid_entry\[39\]$_DFFE_PP_/D

The fourth round put in two more buffers, cleared it and was kept::

   [INFO RCX-0911] Round 4 kept: setup slack 8.154, total 0.000, hold slack 8.327, pins at or over limits 159.

The stage closed with ``timing FF: setup 196.8 ps, hold 8.3 ps``, which
now gives the worst path over every path group. The final stage reports
+7.6 ps at FF on a shift path that carries no hold buffer
(``u_resp_xbar.g_input[2].held_entry[45]`` to
``u_fetch.g_miss[5].head[5]``), so that path is not in this report. On the final SPEF the buffered paths
stand at +9.2 ps at least, +23.1 ps at the tenth percentile and +44.7 ps at
the median. The first round found five endpoints below zero and put in
907 buffers, and 709 of them are surplus on the final wires.

5. Not checked
==============

- No layout was changed, so no buffer count after a rebalanced trunk or a
  repair on extracted wires alone is measured. The modelled counts are
  estimates.
- The global-route figures come from the router's estimate on the route
  stage's database, not from the wires that its first repair read. The
  extraction that the first round on the routed wires read was not kept,
  so why its 897 buffers went mostly to paths that meet the margin on the
  final wires was not traced.
- The cause of the input ports' earlier arrival at FF (about 5.5 ps) and
  of the output ports' earlier capture (23.6 ps) was not traced beyond the
  figures above.
- A surplus buffer is judged by the bare slack, which takes off the
  buffers' cell delays only. Their loads and wire segments stay.
- Surplus is counted from the path table, whose bare slack is rounded to
  0.1 ps. Six paths printed at 6.0 ps are short in the report, so up to 10
  of the 5,142 surplus buffers may belong to short paths.
- Only the flow's constraints were timed on the plain extraction, with
  ``scan_en`` and ``test_mode`` free. The sign-off modes and the coupling
  bound were not.
