.. ===========================================================================
.. route-4.rst  Slice laid out again on the outline of RTL freeze
.. ===========================================================================

==================================================
Run route-4: slice on the outline of RTL freeze
==================================================

1. Cause
========

The slice of run signoff-a0-2 was routed at 49.8% against the 52% target,
on a first outline that had been sized before RTL freeze from the first
synthesis and an estimated growth of 16%. Its check read::

   check-utilization: 49.8% routed against 52%

The routed slice of that run holds 5,858 um2 of standard cells, taps and
SRAMs. The floorplan script now takes that measured area and searches the
slice grids (1.728 um by 0.54 um) for the largest core that it fills to 52%
or more, with the top's aspect within 0.005 of 1.4 and its strips between 8
and 10 um. The search gives 129.600 x 88.020 um with a core of 11,173.5 um2
and top strips of 9.936 um. The die of the top becomes 279.072 x 390.960 um.

2. Global route beside bank 2
=============================

On the new outline the global route stopped the stage with one to four
tracks over the router's adjusted capacity, every time beside bank 2. The
nets there run from drivers in the middle gap (x from 67 to 81 um) to loads
in the gap between banks 2 and 3 (x from 100 to 112 um). The banks close M1
to M4, so such a net crosses the bank row on M2 or M4 only above the banks
or in the strip below them, and turns round bank 2's corner. The gcell row
that a bank's top edge cuts keeps only six tracks across the corner::

   violation type: Horizontal congestion
        srcs: net:_1271_ net:_1396_ net:_1496_ net:_1531_ net:net2250 ...
        comment: capacity:6 usage:7 congestion:1
        bbox = (87.7800, 42.7500) - (88.3500, 43.3200) on Layer -

The trials below each ran from the floorplan to the global route on four
threads. The first column is the overflow after the router's first pass,
the second what its extra iterations left.

=====================================================  ===========  ===========
Trial                                                  First pass   Left over
=====================================================  ===========  ===========
Banks 0.54 um up, placement as before                  294          1
Placement density 0.56 instead of 0.60                 785          3
Routability-driven last placement                      282          1
Bank top on a router cell boundary (bank 0.80 um up)   1,004        4
Both, banks at least 0.54 um up (y = 1.344 um)         828          0
Both, banks at least 1.08 um up (y = 1.920 um)         241          0
=====================================================  ===========  ===========

The flow takes the last: the bank row stands at least 1.08 um above the
core edge with its top edge raised to the next boundary of the router's
0.57 um cells, and the last placement is routability-driven. It gave the
shorter wire of the two passing trials (230,851 um against 240,207 um) and
more hold margin. The floorplan check now holds the banks to that height.

3. Result
=========

The figures of the flow on six threads from the clock tree on (commit
e45aa5c) are listed below.

=======================================  ==========================
Figure                                   Value
=======================================  ==========================
Slice outline, core                      129.600 x 88.020 um, 11,173.5 um2
Utilization, placed and routed           50.1%, 52.9%
Global route overflow                    0 tracks
Router violations                        0
Setup WNS at the end of the flow         +52.1 ps
Hold at SS and FF                        +86.5 ps, +38.4 ps
Slowest clock pin                        53.6 ps (limit 60 ps)
B0 ECO on this layout                    82 cells added, 30 removed, 0 moved
=======================================  ==========================

The sign-off of this layout is run signoff-a0-3.
