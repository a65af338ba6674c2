.. ===========================================================================
.. route-top-1.rst  First routed top: clock tree, route and GDS
.. ===========================================================================

====================================================
Run route-top-1: first routed top
====================================================

1. What ran
===========

The committed flow took the top from run groute-7's placement through the
clock tree, global and detailed routing, repair on extracted wires and the
final stage, with the slice views of run signoff-a0-2.

2. First attempt
================

The route stage first repaired slew and load on the global routes. It took
3,828 wires over the slices for too long and buffered 11,406 nets, and the
global overflow grew from 1,462 to 29,595 tracks::

   [INFO RSZ-0037] Found 3828 long wires.
   [INFO RSZ-0038] Inserted 13254 buffers in 11406 nets.
   overflow: 29595 tracks after repair

Only one slew violation was found, so the stage now repairs timing alone
after the global route.

3. Result
=========

The table below gives the figures of each stage.

=================================  ==============  ==============  ==============
Figure                             Clock tree      Global route    Final
=================================  ==============  ==============  ==============
Setup at SS, flow timing (ps)      +1.9            +42.2           +14.6
Hold at SS / FF (ps)               +34.8 / +23.3   +47.6 / +32.9   +56.3 / +38.8
Register clock, SS mean (range)    501 (491-523)   483 (461-523)   483 (461-523)
Slices against their tap (ps)      within 5.8      within 8.1      within 6.1
Slowest clock pin (ps)             44.7            45.3            44.8
Global overflow (tracks)           -               1,376           -
Router violations                  -               -               0
=================================  ==============  ==============  ==============

Hold repair added 3,638 buffers for the 6 ps margin. The wire length is
751,017 um. The final stage's path report, with scan and reset paths timed
on the core clock as the flow's constraints leave them, has three misses of
13 to 19 ps: a fill bit into slice 7, ``scan_in`` into slice 6 and
``rst_n`` to ``m_axi_arvalid``. The slices' GDS merged with 179 copies of
kit cells folded into the originals.

4. Open
=======

The global route before detailed routing was not free of overflow (1,462
tracks at the east strip's edge); the detailed router closed it. Sign-off
of this layout is run signoff-top-1.

5. Run route-top-2
==================

Run signoff-top-1's DRC found 32,654 V6 spacing markers in the rails' via
stacks, which then took the 80 nm cut pitch. Their M5 pads on the north
edge then left two M5 spacing violations against signal pins there, so six
pins now move along the edge clear of them. Run route-top-2 is the same
flow with both changes: global overflow 1,112 tracks before detailed
routing, no violation after it, setup +75.1 ps and hold +71.0 ps at SS and
+41.6 ps at FF on the flow's timing.
