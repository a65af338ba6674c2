.. ===========================================================================
.. top_groute_3.rst  Route trials of the top with changed RTL
.. ===========================================================================

=================================================
Run groute-3: route trials with changed RTL
=================================================

1. Why
======

The second floorplan (run groute-2) leaves every channel over its tracks.
The column boundary alone takes 343 wires of a channel's 405 usable tracks,
so the plan's 75% (304 wires) is out of reach with any placement, and the
crossbar inputs (4,448 flip-flops) and the lane select logic fill 42% to 53%
of each channel's east half. Two changes of the RTL that the plan itself
describes were tried on copies of the RTL, synthesized as the top is and
taken through the second floorplan.

The first gives each crossbar input two entries, the count of the plan's
hit path, where the specification's four-cycle credit loop has four. Only
the area was of interest, so the queue was cut to one entry behind the head
and the credit loop was left as it is: this netlist does not run at full
rate and is no proposal as it stands. The second adds to it one fill bus
for each pair of rows instead of each row, as the plan's fill bus drops to
the second row on M7.

2. Result
=========

The table below gives the peak use of each area.

==============  ============  ================  ==================
Area            As built      Two crossbar      Two entries, fill
                              input entries     bus per row pair
==============  ============  ================  ==================
Channel 0       114%          104%              102%
Channel 1       136%          101%              110%
Channel 2       137%          113%              114%
Channel 3       114%          103%              99%
West strip      116%          117%              110%
East strip      44%           47%               46%
Registers       8,119         5,879             5,623
Cross-section   15,661        4,422             4,528
total
Router total    64,100        30,158            30,425
Placed WNS, SS  -88.1 ps      -19.2 ps          -17.2 ps
==============  ============  ================  ==================

Halving the crossbar inputs halves the router's overflow and lowers the
channels' east halves to 33% to 44% of cells. The shared fill bus changes
nothing measurable: the fill bus runs in the channels' west halves and
across the column boundary, and the peaks now lie east of it, in the lane
output clusters.

3. Open
=======

No trial meets the plan. With two entries, channel 2 is still 13% over, and
the west strip 17%. Reaching 75% in every channel needs the column boundary
and the east halves of the channels to lose a quarter to a third of their
wires,
which no placement can do within 10 um channels. The figures rest on the
slice abstract and are estimates, and the two changed netlists were not
simulated.
