.. ===========================================================================
.. signoff-top-2.rst  Second top sign-off, on route-top-2
.. ===========================================================================

=========================================
Run signoff-top-2: second top sign-off
=========================================

1. What ran
===========

The whole sign-off of ``tdu_top`` ran on run route-top-2's layout, with
the slice views of run signoff-a0-2, the fixed AXI4 ports and the reset
crossings listed, and the pending list of run signoff-top-1's follow-up.
The figures were recorded (``--record``).

2. Result
=========

The verdict is SIGNOFF OPEN: 27 checks pass, and ``gatesim`` and ``ir``
stay open under their pending rows::

   SIGNOFF OPEN tdu_top (not signed off): 27 passed; open: gatesim, ir

The figures of both top runs are compared below.

===================================  ==============  ==============
Figure                               signoff-top-1   signoff-top-2
===================================  ==============  ==============
Setup WNS, all modes and corners     +51.2 ps        +10.2 ps
Hold WNS                             +2.7 ps         +6.2 ps
Port register skew (limit 46.9 ps)   38.2 ps         29.3 ps
DRC beyond stock blocks              32,654 (V6)     0
Static drop, VDD / VSS               3.12% / 2.88%   3.12% / 2.88%
Drop at the top's cells (own check)  2.31% / 2.25%   2.31% / 2.07%
Workload power, TT                   261.3 mW        261.6 mW
Wire length                          751,020 um      750,910 um
Structure, crossings, exceptions     open            pass
===================================  ==============  ==============

The worst setup path runs from ``req_desc[7]`` into a lane's skid
register (+10.2 ps). The DRC deck ran on 232 of the die's 1,160 windows.
The testbench, coverage (99.8% of lines, 99.5% of branches) and 28 of 30
mutants pass.

3. Flat timing
==============

The flat timing script, on this run's and signoff-a0-2's parasitics,
gives setup +12.3 ps at SS (sign-off of the top alone +10.2 ps), hold
+13.1 ps at SS and +6.2 ps at FF in ``func``, and hold -0.6 ps at FF in
``shift`` on one path, against +6.2 ps for the top alone: the input path
from ``s_axil_arvalid`` to ``u_cfg_regs.ar_ready``. The constraints set
port delays against the mean clock arrival, which in the flat run also
counts the slices' registers, so port paths move by a few ps against the
top's own run. The script's path reports were empty until the report was
written straight to its file. Inside the
slices hold is +8.9 ps at FF, and paths entering and leaving them keep at
least 14.3 ps.

4. Open
=======

- ``ir``: each slice's current is drawn from one node in its middle (see
  the checks chapter); the top's cells read 2.31% and 2.07%.
- ``gatesim``: the synthesized top from random start seed 2 stops on a
  slice RTL assertion at time 0.
- Flat timing: the shift-mode hold miss of 0.6 ps at FF.
