.. ===========================================================================
.. top_groute_5.rst  Route trials of the third top floorplan
.. ===========================================================================

==============================================
Runs groute-5 to groute-7: third top floorplan
==============================================

1. Why
======

Run groute-4 left every row channel at 113% to 142% of its usable tracks
and the west strip at 115%. A channel was the only east-west path, because
the slice closed M1 to M6, and the boundary between the slice columns alone
took 343 wires of a channel's 405 tracks (review case L1).

2. Changes
==========

The changes, in the order they were tried, were:

1. One fill data register for all slices (RTL). Repair still buffered each
   bit in every row, so the bus crossed the column boundary in every
   channel, 105 to 125 bits each.
2. Two placed buffers for each fill bit, one over each column's pin, 32
   bits a channel. The boundary then carried 273 to 320 wires a channel.
3. Lane output clusters in the east strip. They were first legalized back
   into the channels, because they were fixed without their row's
   orientation and a soft blockage covered the strip. With both mended the
   channels fell under their tracks and the strip rose to 129%.
4. Slice signals on M2 to M5, M6 open over the slices. The channels fell
   to 60% to 85% and the router's total from 57,281 to 2,483 tracks.
5. The incremental global placement driven by density, not timing, which
   had added 1,328 um2 of buffers; each lane arbiter at its own channel;
   rows and rails 0.108 um short of the slices; a buffer on every port.

Closing the strip to repair's buffers sent them into the channels' east
ends (channel 2 at 148%), and cutting the strip's M3 and M5 for the router
put the strip at 17,905 tracks over, so neither was kept.

3. Result
=========

The table below gives the peak use of each area.

==============  ============  ============  ============  ============
Area            groute-4      groute-5      groute-6      groute-7
==============  ============  ============  ============  ============
Channel 0       113%          67%           67%           65%
Channel 1       133%          71%           68%           71%
Channel 2       142%          79%           76%           69%
Channel 3       113%          60%           60%           59%
West strip      115%          57%           61%           54%
East strip      46%           94%           94%           100%
Router total    75,946        1,646         1,053         2,706
Placed WNS, SS  +47.6 ps      +51.5 ps      +41.0 ps      +37.5 ps
==============  ============  ============  ============  ============

The router's remaining overflow lies at the east strip's west edge beside
slice row 1 (x = 271 to 274 um, y = 200 to 280 um), where the crossbar's
wires turn from M6 into the strip beside repair's buffers::

   [INFO GRT-9011] Tightest area (271.3, 251.9) (273.6, 254.2) um: 134% of
   what detailed routing can fill; 1.1% of the die is above 100%.

A detailed route of run groute-6's placement with an ideal clock (run
droute-trial-1) went from 4,257 violations to none in six iterations. Its
first try ended with 5,360 shorts between the top's M1 and M2 rails and the
slices' closed M1 and M2, 1 nm deep at every row end beside a slice, which
the 0.108 um gap removed.

4. Open
=======

The router still reports overflow, so ``check-top-groute`` fails. The
figures rest on the slice's abstract and views; no clock tree was built in
these runs.
