.. ===========================================================================
.. top_groute_2.rst  Second top floorplan and the trials that shaped it
.. ===========================================================================

=============================================
Run groute-2: second top floorplan
=============================================

1. Trials
=========

The changes of run groute-1 were tried on the netlist of place-1 and then
refined, one cause at a time. The table below gives the peak use of the
worst channel and of the east strip in each trial, and the router's total.
Trial a held back 10% of M7 and the others 25%, as run groute-1 explains.

===  =========================================  ============  ==========  ========
     Change                                     Worst         East        Router
                                                channel       strip       total
===  =========================================  ============  ==========  ========
a    pins by bit, output registers at pins,     137%          128%        64,793
     head registers at the channel's east
     end, one M7 strap set
b    as a, head registers left free             129%          128%        59,565
c    crossbar entries under the slice pins,     105%          121%        38,929
     east strip free beside the slices but
     30 um around each channel
d    as c, east strip free beside the slices    160%          88%         86,842
e    as d, lane output clusters in the          129%          39%         42,913
     channels
===  =========================================  ============  ==========  ========

In trial a the head select stayed beside the queue entries at the slice pins,
so 273 wires ran from it to the head registers at x = 250 um in channel 2,
beside the raw response. In trial b the placer pulled the crossbar entries
towards the select logic: of row 0's 1,134 entries, 97 stayed in channel 0,
379 landed in channels 1 and 2 and 658 in the east strip, each carrying its
bit down the east side. Placing all entries of a crossbar input under its slice's pins (trial
c) brought every channel within 5% of its tracks.

In trial c the east strip still carried 352 head wires between channels 1
and 2, while the corridor beside it held 172 of its 416 usable tracks::

   overflow east strip     9.50 um,  544 free tracks ( 408 usable), peak  494 wires (121%),   6734 tracks over in  227 of  702 sections
   overflow east corridor 40.00 um,  555 free tracks ( 416 usable), peak  249 wires ( 60%),      0 tracks over in    0 of  702 sections

A wire on M7 over the slices can turn east only in a channel, and the
channels' east ends were full, so the router kept the select logic's inputs
in the strip. A region adjustment of 50% on M3, M5 and M7 in the strip
between the channels changed no wire. With the strip closed beside the
slices (trial d) the select logic left the strip but gathered beside
channels 1 and 2, because each bit takes inputs from all four rows, and
those channels reached 141% and 160%. Placing each lane output register with
its private select logic in the channel of its texel band (trial e) emptied
the east strip and spread the select logic over the four channels.

Two trials were dropped. Gathering the request and memory pins around
channels 1 and 2 raised the router's total from 38,929 to 58,066 tracks.
Fencing the clusters in regions made global placement diverge (placed
timing -1,777 ps, 2.1 million tracks over) and was stopped.

2. Result
=========

Trial e is the second floorplan of the flow. Run again on the netlist of the
top timing fixes (8,119 registers), with the first floorplan on the same
netlist for comparison, it gave the figures in the table below.

==============  ==================  ==================
Area            First floorplan     Second floorplan
==============  ==================  ==================
Channel 0       85%                 114%
Channel 1       99%                 136%
Channel 2       130%                137%
Channel 3       86%                 114%
West strip      111%                116%
East strip      130%                44%
West corridor   not measured        42%
East corridor   not measured        54%
Cross-section   33,182 tracks       15,661 tracks
total
Router total    84,582 tracks       64,100 tracks
Placed WNS, SS  -66.6 ps            -88.1 ps
Placed TNS, SS  -192.6 ps           -303.4 ps
==============  ==================  ==================

The overflow moved from the vertical layers to the horizontal ones, as the
router's table shows (tracks over)::

   first:   M2 12712  M3 16548  M4 13750  M5 13244  M6 13383  M7 14945
   second:  M2 18661  M3  1945  M4 20054  M5  1799  M6 19612  M7  2029

The worst placed paths of the second floorplan run from the scan outputs of
slices 4 and 6 to the ``scan_out`` ports on the north edge (-88.1 ps) and
from the reset gate to ``m_axi_arvalid`` (-11.7 ps). The crossbar's path
from a crossbar input to a lane output register has +0.9 ps.

3. Open
=======

Every channel and the west strip are still over their tracks, so the trial
fails its check. The channels' east halves are 42% to 53% full of cells,
and the column boundary alone takes 343 of each channel's 405 usable tracks.
Run groute-3 tries changes of the RTL. The figures rest on the slice
abstract and are estimates; clock tree and detailed routing were not run.
