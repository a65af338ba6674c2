.. ===========================================================================
.. spares-1.rst  Spare cells at both levels, B0 on the spares
.. ===========================================================================

=================================================================
Run spares-1: spare cells, and stepping B0 as a metal-only change
=================================================================

1. Starting point
=================

Release 1.2 (commit de5a722) carried no spare cell at either level, and its
stepping B0 added 82 cells to the routed A0 slice and removed 30, so B0
needed new base layers. This run designs spare cells into both levels,
lays both out again, and makes B0 from the spared A0 slice by rewiring
spares alone. The RTL, the constraints' budgets, the slice pins and outline
and the top floorplan are those of release 1.2.

2. Spare set of the slice
=========================

The B0 patch (the 82 cells of release 1.2, taken from the same comparison
of the A0 layout with the resynthesized B0 netlist) was written out as a
netlist and mapped by synthesis with every cell but the spare types barred.
Against the A0 slice's own arrivals and required times it maps onto 151
spare cells: 56 inverters, 47 NAND2, 16 NOR2, 16 AO22 (the kit has no MUX2),
8 OAI21, 6 AOI21, 1 AOI22 and 1 XNOR2. Mapped for area alone it took 143.

The slice's spares are given in the table below.

==========  =====  =========  ======================================  =====
Region      Vt     Layout     Types                                   Cells
==========  =====  =========  ======================================  =====
unpacker    SLVT   dense      inv 67, nand2 50, nor2 22, mux2 20,       216
                              oai21 18, aoi21 9, 4 each of aoi22,
                              oai22, xor2, xnor2, 6 each of buf,
                              bufx4, flop 2
tag_miss    RVT    clusters   40 gates of every type, 1 flop             40
bank_write  RVT    clusters   as tag_miss                                40
predict     RVT    clusters   as tag_miss                                40
Ties        RVT               TIELO, one a cluster or group of up to     71
                              16 inputs
==========  =====  =========  ======================================  =====

The unpacker group is the mapped patch with a quarter more of each type it
uses, on a 1.3 um grid outward from the middle of the pointer, shifter
pointer and subblock registers. It is in SLVT because a metal-only change
cannot swap a threshold later. The spread groups hold one unknown fix of
about 40 gates each. Spares are inserted after the first global placement
and scan stitching (stage ``5_spares``) and held fixed through the
incremental placement, so the placer makes room for them. Every input is
tied low, outputs are open, and gates and ties are kept from repair. The
flops are RVT, on the clock root, and stay out of the chains.

Spares and ties are 407 of 25,562 placed cells (1.59%, limit 2%), and the
routed utilization is 52.9% against the specification's 52% (release 1.2:
52.9%).

3. Slice layout
===============

Two faults were met on the way, each in the slice's route stage, which
stops on any global route overflow.

- Spread spares one by one, with long tie nets between them, and then
  clusters of five, left the global route one to six tracks short on M4
  in the miss queue west of the tag SRAM. Clusters of three with a tie
  each left none.
- With the final spare mix, the same spot overflowed by one track again.
  There the miss queue's 32 clock gates and their leaf buffers stood side
  by side, with double-spaced clock wires. Clock gates now keep three free
  sites on each side during legalization, and the route had no overflow.

The slice's final stage now reports timing on wires extracted for timing,
as the top's does.

4. Stepping B0 on the spares
============================

The change runs as four scripted stages: the patch netlist with its timing
budget (``patch.tcl`` with ``ECO_PATCH_NETLIST``), its mapping onto the spare
types (synthesis with ``constraints/eco_b0_patch.sdc``), binding and rewiring
(``flow/eco/spare_patch.tcl``), and the detailed route of the touched nets
with no resizing (``flow/eco/route.tcl``). The attempts are given in the
table below, each on the route stage's extracted wires at SS.

===  ==========================================  ==========  =========  ===========================
#    Change                                      Setup SS    Loop SS    Cause of the worst path
===  ==========================================  ==========  =========  ===========================
1    Mapped for area, bound to the nearest       -45.9 ps    -13.8 ps   code 7 decode four gates
     free spare                                                         deep into a fanout of 24
2    Budget from the A0 slice, 20 ps allowance   -111.8 ps   -4.0 ps    too few AO22 and OAI21 in
     for spare wires                                                    the group, 58 um binding
3    Unpacker group resized to that mapping,     -18.1 ps    +14.1 ps   decode into the field
     clock gates padded (final A0)                                      gates, 5 levels
4    Allowance 40 ps                             -7.4 ps     +45.6 ps   as 3
5    Allowance 60 ps                             +0.6 ps     +57.1 ps   as 3
6    Half-perimeter refinement of the binding    +15.8 ps    +68.4 ps   decode into the field
                                                                        gates, shorter wires
===  ==========================================  ==========  =========  ===========================

Other tries on the layout of attempt 3 read worse and were dropped: a fanout
limit of 4 (-20.7 ps), an allowance of 80 ps, which ran the group out of
OAI21 (-61.2 ps), synthesis for speed at high effort (-39.9 ps), and copies
of any driver with more than five loads (-28.1 ps). The allowance keeps
60 ps for the wires between spares that stand some 6 um from where the
patch wants them. The refinement moves each bound cell to a free spare of
its type nearby, or trades with one, wherever that shortens its nets; it
took the patch nets from 2,290 to 1,681 um.

Attempt 6 is the delivered B0. Its sign-off (run signoff-b0-5) passes with
+25.8 ps of setup at SS and +5.9 ps of hold at FF, and the loop keeps
+81.2 ps at SS on the sign-off's parasitics (hand-off loop slack), against
+29.7 ps for the change with new cells of release 1.2. The worst path still
runs from the code bits of the subblock register through the code 7 decode
and a field gate into the predictor.

The change uses 151 spares and leaves 185 free. No cell was added,
removed, moved or resized. Wires and vias changed on M1 to M5 (291, 299,
295, 154 and 57 nets, from a comparison of the two DEFs) and V1 to V4;
V5 and M6 did not change. The 30 A0 gates whose outputs B0 no longer reads
stay in place with their inputs connected.

5. Top
======

The top carries 45 spares in each of four units, RVT in clusters of three
beside the unit's registers: the request distributor with its crossbar, the
response crossbar's input registers in the row channels, the fetch
generator and the AXI4-Lite registers. None stands within 40 um of the east
strip. Spares and their 60 ties are 240 of 36,182 placed cells (0.66%,
limit 1%).

Placed ahead of the incremental global placement, the spares moved the
crossbar's repeaters, and the route stage's global route read 2,253 tracks
over against 1,551 for the same flow without spares (limit of the stage
2,000). They are now placed after it,
beside their registers as placed, and the legalizer makes room. The route
trial then reads 1,084 tracks (release 1.2: 1,187), and the route stage
1,608 before its repair and 1,613 after (release 1.2: 1,208 and 1,185),
within the stage's limit of 2,000.

At the flow's 5 ps margin, the final stage left the fetch generator's
address adder (``u_fetch.field_block_y[1]`` to ``u_fetch.part_low[16]``) at
+12.6 ps at SS, below the 30 ps that the release asks. The final stage's
threshold swaps under the coupling bound now aim at 20 ps, which gave
+29.1 ps in the final stage.

Flat timing with the coupling bound then read hold at FF down to -7.6 ps
on 18 ends: the fetch generator's descriptor fields, whose capture clock
runs over the slices, lane registers fed from inside a slice, and the
AXI4-Lite outputs in mode shift. The first two are as follows::

   hold u_fetch.field_base[28]$_DFF_P_/D, 6.3 ps without, -7.6 ps with
   hold g_lane[0].u_lane.count[1]$_SDFF_PP0_/D, 6.3 ps without, -6.2 ps with

The recovery stage now bounds its own wires as the final stage does and
puts a buffer ahead of each data pin under the 6 ps margin (19 buffers). A
general hold repair on the bounded wires had inserted 1,506 buffers for
four ends, and was dropped. The ends that only the flat check sees are
listed from it (``make top-hold-ends``, ``flow/top/hold_bound_ends.txt``)
and get their buffers in the same stage: 20 on 16 ends, then 2 more on 2
ends that the first round uncovered. Flat timing with the bound then reads
+0.2 ps of hold at FF in ``func`` and +0.1 ps in ``shift``, and +26.2 ps of
setup at SS.

Hold buffers: 2,210, of which 126 are surplus (hold report; the 41 buffers
for the bound count as surplus without it), against 2,123 and 107.

6. Before and after
===================

The sign-off figures of release 1.2 (runs release-a0-3, release-b0-3,
release-top-3) against this run are given in the table below.

===================================  ===================  ===================
Figure                               Release 1.2          This run
===================================  ===================  ===================
Slice placed cells                   25,641               25,562
Slice spares                         none                 336 and 71 ties:
                                                          inv 91, nand2 68,
                                                          nor2 40, mux2 26,
                                                          oai21 27, aoi21 18,
                                                          aoi22 10, oai22 10,
                                                          xor2 10, xnor2 10,
                                                          buf 12, bufx4 9,
                                                          flop 5
Slice utilization (routed)           52.9%                52.9%
Slice setup SS / hold FF, A0         +60.3 / +8.3 ps      +75.3 / +5.9 ps
Slice setup SS / hold FF, B0         +24.2 / +8.3 ps      +25.8 / +5.9 ps
Loop slack SS, A0 / B0               +89.9 / +29.7 ps     +149.9 / +81.2 ps
B0 cells added, removed, moved,      82, 30, 0, 6         0, 0, 0, 0
resized
B0 spares used                       none                 151
Layers changed by B0                 base layers and      M1 to M5, V1 to V4
                                     every metal
Slice leakage / total power, TT      0.660 / 30.56 mW     0.669 / 30.64 mW
Slice IR drop                        0.35%                0.35%
Top placed cells                     38,301               36,223
Top spares                           none                 180 and 60 ties,
                                                          45 a unit
Top setup SS / hold FF               +36.3 / +7.1 ps      +32.9 / +7.1 ps
Top port register skew               34.1 ps              33.2 ps
Top hold buffers (surplus)           2,123 (107)          2,210 (126)
Flat timing with the bound, setup    +9.3 / +6.3 ps       +26.2 / +0.1 ps
SS / hold FF
Top leakage / total power, TT        0.076 / 258.9 mW     0.120 / 261.0 mW
Top IR drop, VDD                     2.32%                2.33%
DRC violations, slice / top          0 / 0                0 / 0
Route trial / route stage overflow   1,187 / 1,208        1,084 / 1,608
===================================  ===================  ===================

The A0 figures come from runs signoff-a0-5 and the hand-off's loop slack,
B0 from signoff-b0-5, the top from signoff-top-8 (which read the layout
before the 22 buffers of the flat check's list; a timing run after them
read the same setup and hold) and the flat timing check on that timing run.

7. Figures worse than release 1.2
=================================

- Hold at FF in the slice is +5.9 ps in both steppings (+8.3 ps), below
  the 6 ps that the slice keeps for flat timing, by 0.1 ps. The route
  stage repairs to that margin on its own extraction.
- Top setup at SS is +32.9 ps (+36.3 ps), on the fetch generator's address
  adder, above the 30 ps that the release asks.
- Flat timing with the coupling bound keeps only +0.1 ps of hold at FF
  (+6.3 ps): the buffers for the bound were sized to the bound and no more.
  Without the bound, flat timing reads +1.0 ps at FF (+7.1 ps) on a
  crossbar path in the east strip (``u_resp_xbar.g_input[3].held_entry[106]``
  to ``u_resp_xbar.g_lane[3].out_data[106]``), where the top's own
  sign-off reads at least +7.1 ps. Why the two differ on a path of the top
  alone was not traced.
- Top power rose by 2.2 mW: the slices by 0.6 mW (0.08 mW each, with their
  spares' leakage and a longer routed wire), and the top's own cells by
  1.6 mW, of which 44 uW is leakage. The top's SLVT share rose from 9.8%
  to 13.5%, from the threshold swaps that hold its setup at 30 ps, and it
  has 87 more hold buffers. Which cells carry the rest of the internal
  power was not traced. Release 1.1's figure of 259.5 mW is no longer met.
- The route stage's overflow rose from 1,208 to 1,608 tracks, within its
  limit of 2,000; detailed routing closed it with no violation.
- IR drop at the top rose from 2.32% to 2.33% of VDD.
- The clock's mean arrival at the top's port registers rose from 441.5 to
  479.5 ps at SS: the tap trees reach the slices' clock pins about 30 ps
  later than in release 1.2 (273 to 291 ps against 233 to 264 ps), and the
  slice's own tree takes 4 ps more. Why the tap trees came out deeper on
  the spared layout was not traced. Port register skew fell from 34.1 to
  33.2 ps.

8. Not checked
==============

- The 30 A0 gates that B0 no longer reads stay connected and switch; their
  power is in the B0 figures above, but they were not tied off.
- Spare flops are outside the scan chains, so a fix that uses one is not
  covered by scan until the chains are stitched again.
- The mapping of the patch onto the spares changes with the A0 layout's
  arrivals, so a new A0 layout can ask for another mix. The unpacker
  group keeps about a quarter more of each type that the patch used.
