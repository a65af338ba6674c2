.. ===========================================================================
.. power-1.rst  Power recovery in the slice and the top's clock
.. ===========================================================================

======================================================================
Run power-1: clock gating, hold buffers and clock trees (release 1.4)
======================================================================

1. Starting point
=================

Release 1.3 (commit c215cb6) drew 261.0 mW at TT on the testbench's
workload, 2.2 mW over release 1.2. This run breaks that figure down by unit
and by group, removes the largest parts at their causes and lays both
levels out again. The function, the testbench, the constraints' budgets,
the outlines, the slice pins, the top floorplan, the spare design and
stepping B0 as a metal-only change stay as they were.

The breakdown (``make report-power``, ``scripts/power_report.py``) sorts
each instance of a sign-off run's power table into its unit and its group.
Its rows add up to sign-off's figure exactly on both levels.

2. Breakdown of release 1.3
===========================

The slice's 30.64 mW on the workload is given in the table below by unit
and group (mW, TT). "SRAM lib" is the SRAMs' power by their Liberty view,
"SRAM add" the specification's figure that sign-off adds for each SRAM.

===========  =====  =====  =====  =====  ========  ========  =======  ======
Unit         Clock  Regs   Logic  Hold   SRAM lib  SRAM add  Leakage  Total
===========  =====  =====  =====  =====  ========  ========  =======  ======
tag_miss     0.693  1.359  0.328  0.004  3.011     0.600     0.012    6.008
fill_buf     0.165  0.023  0.005  0.005  0         0         0.004    0.201
unpacker     0.133  0.298  0.010  0      0         0         0.003    0.445
predict      0.101  0.249  0.004  0      0         0         0.001    0.356
decoder      0.065  0.175  0.004  0      0         0         0        0.244
bank_write   0.127  0.168  0.036  0      0         0         0.002    0.335
banks        0.369  0.645  0.192  0.008  12.120    8.000     0.002    21.336
slice        0.318  0.892  0.454  0.039  0         0         0.001    1.704
total        1.972  3.808  1.040  0.056  15.131    8.600     0.025    30.638
===========  =====  =====  =====  =====  ========  ========  =======  ======

The dequantizer and the color transform hold no register and take under
0.01 mW each, and the spares 0.006 mW. The breakdown corrects the reading
that about 21 mW of a slice is switching in its own cells. The slice's own
cells take 6.9 mW. The five SRAMs take 15.1 mW by their Liberty view, on
top of the 8.6 mW added for them, because the view charges 1.345 pJ on
every rising and every falling clock edge whether or not the macro is
enabled. Every SRAM saw the clock in every cycle, and was enabled in 45.5%
(tag) and 41.7% (banks) of them.

Of the slice's 6,811 flip-flops, 4,144 (60.8%) stood behind a clock gate.
The decoder, the banks' read side and the slice's port registers stood on
the free clock and changed in 0.6% to 6.7% of the cycles, as the table
below shows.

===========  ======  =======  =========  ==========
Unit         Flops   Gated    Clocked    Changing
===========  ======  =======  =========  ==========
tag_miss     1,894   55.8%    44.9%      1.6%
fill_buf     2,077   99.4%    0.7%       0.0%
unpacker     231     0        100%       0.6%
predict      195     0        100%       0.6%
decoder      134     0        100%       0.8%
bank_write   1,147   89.3%    11.0%      0.1%
banks        500     0        100%       1.2%
slice        633     0        100%       6.7%
===========  ======  =======  =========  ==========

The top's own cells took 15.94 mW: the response crossbar 10.59 mW (its
input and output registers 2.76 mW and the repeaters of its wires 6.12
mW), the request distributor 2.07 mW, the lanes 1.44 mW and the fetch
generator 1.28 mW. Its clock network took 2.84 mW.

On the bench's miss-heavy test (``test=fill_stream``) the slice drew 29.23
mW and the block 240.3 mW. Sign-off takes a slice's activity from
``u_slice_0``, which sees only the test's eight-slice miss phase, so the
block's figure is eight times that slice's.

3. Clock gating in the slice
============================

Each SRAM wrapper now clocks its macro through a ``tdu_clock_gate``
enabled by exactly the chip enable that it drives, with its test enable on
``scan_en``. The macro does nothing and holds its read data while that
enable is low, so the function is unchanged. The texel banks' enable holds
the hit, 8 cells after the tag SRAM's read data.

Registers that load in few cycles got gates from the enables that the RTL
already has or that the valid bits give: the slice's port registers, the
tag and miss unit's buffers, stages and queue entries, the banks' write
queues, capture and answer registers, and the decoder's block, field,
value, texel and output registers. A gate costs 1.74 fJ a cycle and saves
1.52 fJ a cycle for each flip-flop that it holds, so the minimum group is
four flip-flops that load in at most half the cycles (specification,
clock gating). The unpacker's bit pointer stays on the free clock.

This is an RTL change after freeze, made for the figures of section 2.
The locked testbench passed on RTL and gates, the decoder's frozen trace
passed unchanged, equivalence held at both levels, the B0 patch still
applies (107 differing cells, limit 200), and the mutant draw gave the
same results as release 1.3 (slice 30 of 30 and 17 of 20 in control, top
30 of 30 and 18 of 20, the same survivors). Coverage stayed complete in
the slice (528 of 528 lines, 194 of 194 branches, fewer because the gated
registers lost their load conditions). 6,556 of the 6,811 flip-flops now
stand behind 153 gates, and the synthesized slice has 18,832 cells
(20,295).

4. Slice layout
===============

4.1 Hold buffers
----------------

Release 1.3's 2,362 hold buffers were counted by cause on their worst
path (``9_final.hold_causes.rpt``): 1,739 on scan shift paths, 404 on
the slice's inputs and 219 at the SRAM inputs, 428 of them on paths that
met the 6 ps margin without them. The chains were stitched by location
before the tree, so shift hops ran between leaves whose edges differ.

After the tree each chain is now walked again from flop to flop at the FF
corner's arrivals, and a hop is charged 2 um for each ps by which its
capture edge comes more than 10 ps after its launch edge. Chain lengths,
ports and count are unchanged, and the scan wire grew from 10,977 to
about 12,500 um. Ordering by clock leaf, as the top does, doubled the
shift wire and left the global route five tracks short. The SRAMs' clock
(or the gate that clocks them) hangs one tree level above the registers'
leaves, so the 55 ps of SRAM hold needs no buffers, and setup into the
SRAMs keeps over 100 ps. Hold is repaired only where it misses the
margin, and the last routed round aims at 8.5 ps, because sign-off refers
the input delays to its own mean clock arrival, which on the gated slice
came 2.1 ps earlier than the flow's (+7.2 ps in the flow, +5.9 ps in
sign-off on a fill input before that change).

The slice's hold buffers are given by cause in the table below, from the
final stage's report (surplus: the path meets the 6 ps margin without its
buffers).

=========================  =================  =================
Cause                      Release 1.3        Release 1.4
=========================  =================  =================
Scan shift paths           1,739              119
Slice inputs               404                365
SRAM input pins            219                6
Register to register       0                  0
Total (surplus)            2,362 (428)        490 (34)
=========================  =================  =================

Most of what is left sits on the slice's inputs, whose minimum input delay
is 0 ps against registers that the port gates clock late.

============================  ==============  ===============
Clock figure, slice           Release 1.3     Release 1.4
============================  ==============  ===============
Clock cells                   457 (56 gates)  564 (153 gates)
Register insertion, SS mean   202.0 ps        220.5 ps
Register insertion spread SS  26.6 ps         25.5 ps
Clock network power           1.972 mW        0.908 mW
============================  ==============  ===============

4.2 Clock tree
--------------

Clock gates are centred on their registers before the tree, the SRAMs'
gates aside. Centred on the macro's clock pin, a bank's gate landed among
the pin wires at the bank's corner, and the global route read one track
over there. The DC gate sizes, whose clock pin is 5.9 fF against 2.2 fF,
are barred. BUFx8 and BUFx12 replace the f sizes above the leaves, since
they drive alike with half the input capacitance.

4.3 Sizing
----------

The first routed round gives the setup slack above 45 ps back as smaller
and slower cells. On its own this left the loop at +87.0 ps and B0 short
of setup, so the flow times the pointer registers with 120 ps and the
predictor's registers with 80 ps of setup uncertainty in its own stages.
Sign-off reads the unchanged constraints.

4.4 Global route
----------------

On the gated netlist the route stage's global route read one to four
tracks over in single cells of the miss queue's select column between
banks 0 and 1 (at about 23 um, 48 um), in every trial. With three free
sites beside each gate, the queue's 96 gates, now among their entries,
pushed the select logic together there. One free site reads one track
over. The stage now leaves up to four tracks of such overflow to the
detailed router, which ended with no violation.

5. Stepping B0
==============

The metal-only B0 change was built again on the new A0 slice by the same
scripts. The patch maps onto 142 spares (release 1.3: 151), and no cell is
added, removed, moved or resized. The A0 cells that B0 no longer reads are
now found by walking back from cells whose outputs reach no live pin, and
their inputs are moved to the nearest spare tie with room for another load
(16 at most). On release 1.3's layout this tied 30 cells with 136 inputs on
14 ties, and B0's loop slack rose from +81.2 to +96.6 ps while its setup
fell from +25.8 to +22.2 ps. On the new slice it ties 28 cells with 122
inputs on 11 ties. The spare report counts them and fails a tied cell with
an input still on logic.

=================================  ===============  ===============
Figure                             Release 1.3      Release 1.4
=================================  ===============  ===============
Spares used                        151              142
Cells added, removed, moved,       0                0
resized
A0 cells tied off                  0 of 30          28, 122 inputs
Setup at SS (sign-off)             +25.8 ps         +43.1 ps
Hold at FF (sign-off)              +5.9 ps          +6.3 ps
Loop slack at SS                   +81.2 ps         +81.8 ps
Power, workload                    30.64 mW         18.08 mW
=================================  ===============  ===============

6. Top clock and flat timing
============================

The tap trees of release 1.3 had deepened because the tree builder
balances every register to its latest branch, and on the spared placement
the latest branches hung below single clock gates whose registers span
the die (the four lane output gates with 136 registers down the east
strip, the fetch generator's field and fill gates). Those branches took
170 to 189 ps below the gate at SS, against 106 to 142 ps in release 1.2.
A gate whose registers lie beside several channels now gets a copy beside
each further group of eight or more (14 copies, the lite clock's gate
aside), and each slice clock pin gets its own buffer on its tap.

Flat timing read +1.0 ps of hold at FF on the crossbar path
``u_resp_xbar.g_input[3].held_entry[106]`` to
``u_resp_xbar.g_lane[3].out_data[106]`` where the top's sign-off read
more. Both timers were run on the same DEF, parasitics and constraints.
The difference is one arc: ``u_resp_xbar._16912_`` is an OA332 whose A2
and A3 are both driven by ``held_entry[106]``, and the flat check's timer
takes two inputs on one net as switching together (11.2 ps from A2 to Y)
where sign-off's timer takes them one at a time (19.4 ps). Clock
arrivals, wires and hold time agreed within 0.1 ps, and sign-off read
+9.4 ps on this path. The flat check keeps the earlier reading, and it
now fails below +3 ps in either reading.

7. Results
==========

The slice's power after this run is given in the table below, by unit and
group (mW, TT, workload), from sign-off run signoff-a0-6.

===========  =====  =====  =====  =====  ========  ========  =======  ======
Unit         Clock  Regs   Logic  Hold   SRAM lib  SRAM add  Leakage  Total
===========  =====  =====  =====  =====  ========  ========  =======  ======
tag_miss     0.509  0.373  0.187  0      1.458     0.600     0.006    3.134
fill_buf     0.081  0.021  0.005  0      0         0         0.002    0.108
unpacker     0.021  0.033  0.007  0      0         0         0.002    0.065
predict      0.019  0.008  0.003  0      0         0         0.001    0.031
decoder      0.004  0.008  0.004  0      0         0         0        0.016
bank_write   0.071  0.076  0.002  0      0         0         0.001    0.151
banks        0.130  0.051  0.203  0      5.397     8.000     0.001    13.783
slice        0.074  0.275  0.395  0.033  0         0         0.001    0.779
total        0.908  0.845  0.812  0.034  6.855     8.600     0.014    18.074
===========  =====  =====  =====  =====  ========  ========  =======  ======

The groups of both releases are compared in the table below (mW, slice,
workload and fill stream).

=========================  ===========  ===========  ===========  ===========
Group                      1.3 work     1.4 work     1.3 fill     1.4 fill
=========================  ===========  ===========  ===========  ===========
Clock network              1.972        0.908        1.966        0.812
Registers                  3.808        0.845        3.457        0.483
Logic                      1.040        0.812        0.171        0.158
Hold buffers               0.056        0.034        0.009        0.011
SRAMs by Liberty           15.131       6.855        14.995       2.164
SRAMs, specification       8.600        8.600        8.600        8.600
Leakage and spares         0.031        0.020        0.031        0.020
Total                      30.638       18.074       29.230       12.249
=========================  ===========  ===========  ===========  ===========

The top's units are compared in the table below (mW, TT). The slices'
rows are eight times the slice's own run on each test.

============  ========  ========  ========  ========
Unit          1.3 work  1.4 work  1.3 fill  1.4 fill
============  ========  ========  ========  ========
lanes         1.435     1.396     1.019     0.991
req_dist      2.074     2.124     0.333     0.342
fetch         1.277     1.151     1.402     1.274
cfg_regs      0.198     0.223     0.193     0.220
resp_xbar     10.590    10.785    3.060     3.291
clk_rst       0.118     0.151     0.118     0.151
ctrl          0.165     0.141     0.231     0.209
top           0.076     0.079     0.076     0.079
unassigned    0.003     0.003     0.003     0.003
8 slices      245.105   144.595   233.837   97.992
Total         261.040   160.647   240.271   104.553
============  ========  ========  ========  ========

The gated share of the slice's flip-flops is given by unit in the table
below, from the final netlists, with the share of cycles in which their
clock pins see a rising edge on the workload.

===========  ======  ===========  ===========  ===========  ===========
Unit         Flops   Gated 1.3    Gated 1.4    Clocked 1.3  Clocked 1.4
===========  ======  ===========  ===========  ===========  ===========
tag_miss     1,894   55.8%        93.8%        44.9%        8.5%
fill_buf     2,077   99.4%        99.4%        0.7%         0.7%
unpacker     231     0            91.3%        100%         9.7%
predict      197     0            99.5%        100%         2.1%
decoder      132     0            100%         100%         3.1%
bank_write   1,147   89.3%        95.6%        11.0%        4.7%
banks        500     0            94.0%        100%         6.8%
slice        633     0            96.4%        100%         15.0%
===========  ======  ===========  ===========  ===========  ===========

Other figures of both levels are compared in the table below, from the
sign-off runs of each release (release-a0-4, release-b0-4, release-top-4
against signoff-a0-6, signoff-b0-6, signoff-top-9).

==================================  ===============  ===============
Figure                              Release 1.3      Release 1.4
==================================  ===============  ===============
Slice placed cells                  25,562           21,738
Slice utilization, routed           52.9%            50.2%
Slice spares and ties               336, 71 (1.59%)  336, 71 (1.87%)
Slice clock latency, skew (SS)      200.3, 26.0 ps   218.2, 25.4 ps
Slice port register skew            8.2 ps           10.5 ps
Slice leakage (with SRAMs)          0.669 mW         0.658 mW
Slice IR drop                       0.346%           0.197%
Top clock latency, skew (SS)        485.8, 64.0 ps   468.8, 47.7 ps
Top leakage                         0.120 mW         0.114 mW
DRC violations, slice and top       0, 0             0, 0
Slice global route overflow         0                1 track
==================================  ===============  ===============

The spare set is unchanged by type and region (integration notes, section
9.1).

The top's figures are compared in the table below, from sign-off runs
release-top-4 (release 1.3) and signoff-top-9. The middle column is the
new top tree on release 1.3's slices, before the gated slices were in.

=================================  ============  ============  =============
Figure                             Release 1.3   New tree on   Release 1.4
                                                 1.3 slices
=================================  ============  ============  =============
Setup at SS                        +32.9 ps      +33.9 ps      +42.5 ps
Hold at FF (func, shift)           +7.1 ps       +7.8 ps       +6.1, +5.7 ps
Mean arrival at port registers SS  479.5 ps      437.8 ps      465.9 ps
Port register skew                 33.2 ps       18.3 ps       19.4 ps
Clock buffers, final               813           604           811
Clock network power                2.845 mW      2.755 mW      2.843 mW
Hold buffers (surplus)             2,210 (126)   1,957 (103)   2,411 (137)
Placed cells                       36,223        35,650        36,698
Route trial overflow               1,084         1,084         1,443
Route stage overflow               1,608         1,616         1,721
IR drop, VDD at the slice centres  2.33%         2.33%         1.38%
Top's own cells, power             15.94 mW      15.35 mW      16.05 mW
=================================  ============  ============  =============

The gated slices' clock insertion came 18 ps later (slice mean 220.5 ps
against 202.0 ps at SS, the clock gate being one more stage), and the top
balances its registers to it, so most of the new tree's gain in arrival
and clock power went back into the tap trees. The hold buffers grew with
the deeper tap trees, mostly on input ports.

Flat timing on the final layouts (``make check-flat-timing``, on the top's
timing run and the slices' sign-off runs) read setup +42.1 ps at SS and
hold +5.6 ps at FF, and with the coupling bound +41.5 ps and +5.7 ps,
against the bar of +3 ps. With the bar raised to 10 ps the check failed
with 2,321 endpoints short, as it should.

8. Goals and bars
=================

The job's goals and bars are listed below against the results.

=========================================  ====================  ====================  ========
Item                                       Goal or bar           Result                State
=========================================  ====================  ====================  ========
Block power, TT, workload                  236 mW at most        160.6 mW              met
One slice, TT, workload                    27.5 mW at most       18.07 mW              met
Top's own cells                            15.9 mW at most       16.05 mW              not met
Block power, TT, fill stream               reported              104.6 mW (240.3)      reported
Slice hold buffers                         1,181 at most         490                   met
Slice setup at SS                          +40 ps at least       +88.2 ps              met
Loop slack, A0                             +89.9 ps at least     +180.1 ps             met
Loop slack, B0                             0 ps at least         +81.8 ps              met
Slice hold at FF                           +6 ps at least        +6.6 ps (B0 +6.3)     met
Slice spares                               2% at most            1.87%                 met
Top spares                                 1% at most            0.65%                 met
Top setup at SS                            +30 ps at least       +42.5 ps              met
Top hold at FF                             +6 ps at least        +5.7 ps (shift)       not met
Port register skew                         46.9 ps at most       19.4 ps               met
IR drop, top and slice                     2.5%, 0.5%            1.38%, 0.20%          met
Top hold buffers                           4,000, 400 surplus    2,411, 137            met
Flat timing, both modes, SS and FF         +3 ps at least        +5.6 ps               met
B0 cells added, removed, moved, resized    0                     0                     met
=========================================  ====================  ====================  ========

9. What failed or was not checked
=================================

* The top's own cells draw 16.05 mW against the goal of 15.94 mW. Only one
  attempt was made, the gate copies of section 6, and the gated slices'
  later insertion took most of its gain back. The item stands in the
  pending list.
* The top's hold at FF in mode shift reads +5.7 ps on its own sign-off, on
  request inputs into the lane registers, where the flow reads its final
  hold at +8.1 ps. The input delays refer to each timer's own mean clock
  arrival, which differ. A routed repair aimed 2 ps higher changed nothing,
  because the router's repair rounds were undone for setup. Not fixed.
* The routed slice fills 50.2% of its core, under the specification's 52%,
  and ``check-utilization`` fails. The outline is kept as fixed at RTL
  freeze. The item stands in the pending list.
* The route trial and the route stage's global route at the top read more
  overflow than in release 1.3 (1,443 and 1,721). Detailed routing closed
  them with no violation.
* The slice's route stage now leaves up to four tracks of global overflow
  in single cells to the detailed router.
* The fill stream's figures for the block are eight times ``u_slice_0``'s,
  which sees only part of the test's traffic.
* The loop slack script times the pointer to pointer path only. The
  unpacker's block register now launches from a gated clock into the
  position select, which sign-off times with every other path.
* Every SRAM figure rests on the SRAMs' abstract Liberty view, which
  charges each clock edge at the macro's pin, and on the specification's
  figures, so the power figures are estimates.
