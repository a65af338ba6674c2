.. ===========================================================================
.. top_groute_1.rst  First route trial of the top and its diagnosis
.. ===========================================================================

==========================================
Run groute-1: first route trial of the top
==========================================

1. Result
=========

The top of run place-1 was globally routed on M2 to M7 with 25% of every
layer held back. The router ended with 65,679 tracks of overflow, and the
trial's own cross-section count put two channels and both strips over their
usable tracks::

   overflow west strip  9.50 um wide,  543 free tracks ( 407 usable), peak  464 wires (114%),   3472 tracks over in  125 of  702 sections
   overflow east strip  9.50 um wide,  544 free tracks ( 408 usable), peak  526 wires (129%),  19009 tracks over in  252 of  702 sections
   overflow channel 1   9.72 um wide,  540 free tracks ( 405 usable), peak  416 wires (103%),     42 tracks over in   12 of  467 sections
   overflow channel 2   9.72 um wide,  540 free tracks ( 405 usable), peak  490 wires (121%),   3367 tracks over in   81 of  467 sections

The router's overflow was spread over all layers (M2 6,466, M3 15,278,
M4 7,991, M5 11,801, M6 9,079, M7 15,064 tracks), while M7 as a whole was
16% used.

2. Diagnosis
============

The route segments were counted by net and by place. Between rows 1 and 2
the east side carried 839 wires, 437 of them on M7 over the east column and
the rest in the east strip. Of these, 503 ran from the crossbar input
registers to the lane select logic. The texel pins stood lane by lane, so
each lane's select logic sat beside its own quarter of the edge and every
bit of every slice response had to reach all four quarters. The placer had
put most of the select logic beside channels 1 and 2 and in the east strip,
and had placed a third of row 0's crossbar input registers in channel 1.

Channel 2's west half carried the fetch generator's miss select, whose
1,340 cells the placer had put there, beside the fill bus and the requests.
At the column boundary every channel carried the same through traffic: the
west slice's response, the east slice's request, miss and fill bus, about
343 wires of the 405 usable.

The slice abstract closes M1 to M6 only, so M7 was open over the slices, but
the top grid and the slice grid each put an M7 strap pair every 10.8 um
over the slices, 5 um apart, which took a quarter of M7 there. The layer
adjustment was 25% on every layer, M7 included.

3. Changes for the next run
===========================

The slice grid adds no M7 straps. The texel pins run bit by bit with the
lanes of a bit side by side, and the request pins lane by lane. The lane
output registers are placed beside their pins and the crossbar input
registers in their own channel. The adjustment stays at 25% on every layer,
because a lower one on M7 let the router count the strips' M7 tracks as free
and crowd the strips further (see run groute-2).

4. Unchecked
============

The figures rest on the slice abstract and are estimates. Clock tree and
detailed routing were not run.
