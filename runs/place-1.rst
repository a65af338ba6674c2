.. ===========================================================================
.. place-1.rst  First placement of both levels and the top's trial route
.. ===========================================================================

======================================
Run place-1: first placement and route
======================================

1. Result
=========

The first synthesis netlists of both levels were placed on the plan's
floorplan with the flow at commit 6923ef1, four threads. The slice meets
setup at the slow corner. The top misses setup, and its first global route
overflows, as the table below shows.

==================================  =============  =============
Figure                              Slice          Top
==================================  =============  =============
Outline (um)                        133.1 x 90.2   285.1 x 399.6
Utilization at placement            47.3%          
Setup WNS at SS (ps)                +71.3          -153.4
Setup TNS at SS (ps)                0              -12,561
Repair buffers                                     12,467
Global route overflow (tracks)                     65,679
==================================  =============  =============

2. Top overflow
===============

Counted per cross-section against about 405 usable tracks, the channels
peaked at 87%, 103%, 121% and 88% and the west and east strips at 114% and
129%. The plan asks for zero overflow and at most 75% in each channel.

3. Worst paths
==============

The slice's worst paths run inside the decoder's prediction stage
(``u_predict.value`` to ``u_predict.texel_2_1``) with 71 ps to spare. The
top's worst paths start at ``scan_en`` (free in the flow SDC, so functional
repair times it against the core clock), at the core reset synchronizer that
gates ``m_axi_arvalid`` from the north strip, and at the descriptor multiply
in the fetch generator.

4. Next
=======

The reset gating gets a copy at each port group, the multiply another stage,
and ``scan_en`` a scan-clock budget in the flow SDC. The top's congestion is
traced per layer and region before any setting changes.
