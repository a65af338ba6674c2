.. ===========================================================================
.. hold-top-1.rst  Hold buffers of the routed top by path group
.. ===========================================================================

==================================================
Run hold-top-1: hold buffers of the routed top
==================================================

1. What ran
===========

The routed top at the new outline (``build/pnr/top/8_final.odb``, with the
slice views of the same build) holds 8,095 hold buffers: 2,672 from the
clock tree stage and 5,423 from the route stage. Run route-top-1 had
3,638. Each buffer was put in the group of the worst hold path through it,
on the flow's constraints and the final stage's SPEF, with SS and FF loaded
together as the repair loads them. Every such path is worst at FF::

   make report-top-hold-buffers HOLD_OUT=build/h-hold

The same script ran on the routed database with the router's global-route
estimates (``HOLD_STAGE=7_route HOLD_PARASITICS=global_routing``), which
stand in for the wires that the route stage's repair saw.

Skew is the capture register's late clock arrival, less the reconvergence
credit, minus the launch register's early arrival, as the hold check takes
them. Mid skew uses the mean of early and late at both ends, so it leaves
out the 5% derates and shows how the tree is balanced. A slice's registers
are counted at its clock pin plus the insertion delay of its view, and an
input port at the mean register arrival to which its delays refer.

2. Result
=========

The counts and skews per group are given below. A path is short when its
slack, less the delay of its own hold buffers, is below the 6 ps margin,
and a buffer is surplus when its path would meet the margin without any of
its buffers.

==========================  =======  =====  =====  =====  ====  =============  =====  =======
Group                       Buffers   Tree  Route  Paths  Skew  Mid skew       Short  Surplus
==========================  =======  =====  =====  =====  ====  =============  =====  =======
Input ports                   1,494  1,305    189    479  36.1  -8.7 to 5.9      454       27
Slice outputs into the top    2,748     57  2,691    977  35.6  -13.6 to 17.4      1    2,746
Scan                          2,862  1,188  1,674  1,490  14.3  -21.7 to 23.7    737      838
Synchronizers and resets         45     34     11     11  29.4  -9.9 to 4.0        9        3
Other                           946     88    858    603  17.5  -23.8 to 36.2     11      899
Total                         8,095  2,672  5,423  3,560  27.1  -23.8 to 36.2  1,212    4,513
==========================  =======  =====  =====  =====  ====  =============  =====  =======

Skew is the median over the group's paths in ps, mid skew its range. Of
the other group, 889 buffers lie on paths between top registers and 57 on
paths to output ports, and no buffer lies on a path into a slice input.
The report's bins by skew put 1,129 of the input-port buffers and 1,821 of
the slice-output buffers at 30 to 40 ps.

3. Causes
=========

**Input ports.** The ports' minimum input delay is 0 ps against the mean
register arrival, and the mid skew of these paths is within 9 ps, so the
tree is balanced here. The check still sees 25 to 46 ps of skew, because
the timer gives no reconvergence credit between the reference register and
the capture register, so the whole 5% derate of both clock paths (about
28 ps at FF) counts, with the 10 ps hold uncertainty on top. 454 of 479
paths are short without their buffers. These buffers stay, and they will
stay for as long as the minimum input delay is 0 ps.

**Slice outputs into the top.** On the final wires the slices' registers
see the edge within -11.7 to +6.0 ps of the top registers that capture
their outputs, and only one path of 977 is short (``u_slice_4/resp_data[2]``
into its crossbar entry, bare slack +5.9 ps). 2,691 of these buffers were
put in by the route stage's repair, on the global routes. On those
estimates the top's leaf nets are slower, and the slices' registers are
ahead of their capture registers by more, as the table below shows for FF
(mid arrivals, ps).

==========  ===============  =====
Slice       Global routes    SPEF
==========  ===============  =====
u_slice_0   +17.2            +6.0
u_slice_1   +9.9             -3.3
u_slice_2   +17.1            +0.9
u_slice_3   +6.3             -4.1
u_slice_4   +11.3            -1.3
u_slice_5   +21.8            +3.5
u_slice_6   +3.1             -9.9
u_slice_7   -2.1             -11.7
==========  ===============  =====

A positive figure means that the slice launches before the top captures.
The clock tree stage balances each slice against its tap's registers at SS
on placement estimates, within the 10 ps step, and the route stage then
repairs hold at FF on the global routes, where that balance no longer
holds. The cause is this skew between the trunk's taps and the slices'
insertion delay, as the repair saw it. Balance at the trunk removes it if
the slices' clock pins are brought to their capture registers at FF, on the
same parasitics as the repair. The script's model, at one buffer per
14.4 ps of shortfall, has 518 buffers on the slices' outputs on the global
routes, and 78 with each slice moved later by its gap there (3 to 22 ps).
The same delays on the final wires would leave the slices 10 to 19 ps late
against their capture registers. The setup slack out of the slices at SS
is 195 to 279 ps and the hold slack into them 38 to 83 ps at FF, so there
is room for it. The 2,746 surplus buffers show that repairing these
boundary paths on extracted wires alone would need about none.

**Scan.** Shift paths run from ``QN`` to ``SI`` with no logic between, and
chains stitched by location cross from one gated branch or tap to another,
which gives mid skews of -21.7 to +23.7 ps. 737 of 1,490 paths are short
without their buffers, and hold does not depend on the shift clock's
period, so these stay. 838 buffers are surplus on the final wires.

**Synchronizers and resets.** Nine of the eleven paths start at ``rst_n``,
``cfg_rst_n`` or ``test_mode`` and end on the synchronizers' reset pins and
the reset pipeline, with the ports' minimum delay of 0 ps. Without their
buffers their slack would be -54.5 to +2.8 ps, and these stay for the same
reason as the input ports.

**Other.** Most are crossbar paths from the input entries under one tap to
the lane output registers under another, with mid skews of up to +36 ps.
Eleven are short without their buffers, for example::

   u_resp_xbar.g_input[1].held_entry[127]$_DFF_P_/QN  ->  u_resp_xbar.g_lane[3].out_data[127]$_DFF_P_/D
   slack +96.2, bare +2.8, skew +70.5, mid skew +31.9

The other 899 buffers of this group are surplus on the final wires.

4. The repair's margin
======================

The route stage's hold repair found 648 endpoints short on the global
routes, with the worst 8.4 ps below the margin, and its table ended at
+7.4 ps with 5,358 buffers::

   [INFO RSZ-0046] Found 648 endpoints with hold violations.
       final |     689 |    5358 |  0 |  +0.4% |   7.353 |   0.000 | u_cfg_regs.desc_enable\[0\]$_SDFF_PP0_/SI

The repair therefore stops at the margin at its worst endpoint, but about
eight buffers an endpoint, where the worst shortfall was one buffer's
delay, leave most paths far past it. On the final wires the buffered paths
stand at +10.1 ps at least, +20.7 ps at the tenth percentile and +45.3 ps
at the median. The stage's own line ``timing FF: setup 451.5 ps, hold
36.3 ps`` does not measure this. It is the worst path of the first path
group, which holds the reset paths alone. The final stage's path report
has +5.1 ps at SS and +7.5 ps at FF over all groups. The hold report's
comment now gives these figures, and its model takes the 6 ps margin as
the aim instead of 34 ps.

5. Not checked
==============

- No layout was changed, so no buffer count after a rebalanced trunk or a
  repair on extracted wires is measured. The modelled counts are estimates.
- The global-route figures come from the router's estimate on the routed
  database, not from the wires that the route stage's repair read.
- A surplus buffer is judged by the bare slack, which takes off the
  buffers' cell delays only. Their loads and wire segments stay.
- Only the flow's constraints were timed, with ``scan_en`` and
  ``test_mode`` free. The sign-off modes were not.
