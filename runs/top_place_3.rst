.. ===========================================================================
.. top_place_3.rst  Terminal scan flip-flops at the top
.. ===========================================================================

================================================
Run place-3: terminal scan flip-flops at the top
================================================

1. Cause
========

The second floorplan (run groute-2) missed setup at the slow corner by
88.1 ps after placement. Its worst paths ran from the scan outputs of the
slices in rows 2 and 3 to the ``scan_out`` ports on the north edge::

   u_slice_6/scan_out[0] (tdu_top)      scan_out[24] (output)                 -88.05
   u_slice_6/scan_out[3] (tdu_top)      scan_out[27] (output)                 -72.67
   u_slice_6/scan_out[2] (tdu_top)      scan_out[26] (output)                 -69.51

Each such path holds two budgets in one cycle. The slice may take 508 ps to
its output pin, and ``scan_out`` must be reached by 533 ps, so the wire of up
to 310 um to the north edge had 25 ps by budget. Slice 6 delivered its chain
end at 227 ps, and 13 repeaters to the port took another 394 ps. The repair
works from the worst endpoint, so it stopped on these paths and left other
failing ends alone::

   final | 2626 | 34468 | 2527 | 0 | 87 | -0.1% | -46.623 | -157.6 | 7 | scan_out[27]
   [WARNING RSZ-0062] Unable to repair all setup violations.

2. Fix
======

After the slice chains are joined to their ports, each of the 32 chains
now ends on a scan flip-flop of the top (``scan_terminal_<port>``,
``SDFHx1_ASAP7_75t_R``). It is placed in the top row of the north channel
under its port, with the port buffer in the row below. ``SI`` and ``D``
both take the slice's chain end, ``SE`` takes ``scan_en``, the clock is the
top's core clock net, and ``QN`` drives the port buffer. Each joined chain
gains one stage and one inversion. The floorplan check now traces every
slice chain through exactly one such flip-flop in the north channel to its
port.

3. Result
=========

The top was placed from the same netlist as run groute-2 and from the
current netlist, whose reset pipeline stages have an asynchronous reset, each
without and with the terminal flip-flops. All four runs used the same view
of the placed slice, which differs from the one behind run groute-2. The
table below gives the placed timing at the slow corner.

============================  =============  ==========  =============  ==========
Netlist (scan flip-flops)     WNS without    TNS         WNS with       TNS
                              (ps)           (ps)        (ps)           (ps)
============================  =============  ==========  =============  ==========
Run groute-2 (8,109)          -67.5          -227.1      +63.1          0
Current (8,098)               -42.4          -126.9      +47.6          0
============================  =============  ==========  =============  ==========

With the terminal flip-flops the repair met every endpoint::

   final | 2951 | 38032 | 2792 | 0 | 159 | -0.1% | 43.252 | 0.0 | 0 | u_resp_xbar.g_lane\[2\].u_out_gate.u_icg/ENA
   timing: 47.6 ps worst, 0.0 ps total

The ten worst paths on the current netlist are listed below, before and
after the change.

====  ===========================================================  =========
Rank  Without terminal flip-flops                                  Slack (ps)
====  ===========================================================  =========
1     ``u_slice_6/scan_out[2]`` to ``scan_out[26]``                -42.4
2     ``u_slice_6/scan_out[3]`` to ``scan_out[27]``                -41.9
3     ``u_slice_6/scan_out[0]`` to ``scan_out[24]``                -16.6
4     ``u_fetch.field_base[0]`` to ``u_fetch.part_base[35]``       -11.4
5     ``scan_in[24]`` to ``u_slice_6/scan_in[0]``                  -9.8
6     ``u_fetch.in_flight[0]`` to ``u_fetch.in_flight[2]``         -4.8
7     ``u_slice_4/scan_out[0]`` to ``scan_out[16]``                +1.1
8     ``u_slice_4/scan_out[2]`` to ``scan_out[18]``                +7.2
9     ``u_slice_7/scan_out[3]`` to ``scan_out[31]``                +9.0
10    ``u_slice_4/scan_out[3]`` to ``scan_out[19]``                +9.2
====  ===========================================================  =========

====  ===========================================================  =========
Rank  With terminal flip-flops                                     Slack (ps)
====  ===========================================================  =========
1     ``u_fetch.field_block_y[2]`` to ``u_fetch.part_low[16]``     +47.6
2     ``u_fetch.field_pitch[1]`` to ``u_fetch.part_high[16]``      +53.5
3     ``u_fetch.part_base[0]`` to ``u_fetch.index_value[22]``      +53.7
4     ``u_fetch.field_block_y[2]`` to ``u_fetch.part_low[17]``     +54.8
5     ``u_fetch.field_block_x[0]`` to ``u_fetch.part_base[35]``    +56.5
6     ``g_lane[2].u_lane.head_entry[39]`` to                       +63.6
      ``u_slice_1/req_block_y[5]``
7     ``g_lane[2].u_lane.head_entry[39]`` to                       +64.1
      ``u_slice_1/req_texel_x[0]``
8     ``g_lane[2].u_lane.head_entry[39]`` to                       +64.7
      ``u_req_dist.g_slice[1].credits[2]``
9     ``u_fetch.field_block_x[0]`` to ``u_fetch.part_base[33]``    +64.8
10    ``u_fetch.in_flight[0]`` to                                  +66.7
      ``u_fetch.miss_stage_block_x[10]``
====  ===========================================================  =========

The new paths have room to spare. The slice chain ends reach their terminal
flip-flops with +219.5 ps at worst (``u_slice_7/scan_out[0]``) and meet
hold with +145.0 ps, and the flip-flops reach their ports with +401.0 ps
(hold +103.4 ps). Every
terminal flip-flop lies within 1 um in x of its port. The reset gate of
``m_axi_arvalid`` has +135.1 ps (+69.9 ps without the change, -11.7 ps in run
groute-2), so it needed no fix. The scan inputs of slice 6 have +68.5 ps.

The chains are given in the table below.

=============  ==================================================
Chains         Length
=============  ==================================================
Slice          1,702, 1,703, 1,702, 1,703
Top            2,024, 2,025, 2,024, 2,025
Joined         1,703, 1,704, 1,703, 1,704 for each of 8 slices
=============  ==================================================

4. Unchecked
============

The scan inputs still cross up to 310 um from the north edge to the row 3
slices on the input budgets alone. They met here with +68.5 ps but missed by
9.8 ps without the change, so they depend on how much the repair reaches.
The figures rest on the slice abstract and are estimates. Clock tree,
detailed routing and timing after routing were not run, and the hold of
the terminal flip-flops was seen only with ideal clocks.
