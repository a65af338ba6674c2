.. ===========================================================================
.. route-1.rst  First routed slice and its timing sign-off
.. ===========================================================================

=====================================
Run route-1: first routed slice
=====================================

1. Result
=========

The slice of run cts-1 was routed on M2 to M6 with the clock on M4 to M6,
filled and streamed. Global routing ended without overflow and detailed
routing without a violation after five passes. The timing groups of sign-off
(slack, electrical, clocks) then failed on one item::

   FAIL  electrical   12 of 13 items passed, 91 s
           fail port_buffers: 116 ports meet logic with no buffer or pad between: fill_data[102], fill_data[104], ...
   PASS  slack        36 of 36 items passed, 91 s

2. Cause and fix
================

Sign-off asks for a buffer at every port that switches, so that the top sees
the load and drive of one known cell. The placement stage had buffered only
the wide nets, and 116 inputs went straight to flip-flops or logic. The
placement stage now puts a buffer on every input and output before its
repair (179 input and 173 output buffers, all BUFx3 SLVT), and the stages
after it were run again.

The table below gives the timing groups of sign-off before and after.

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
Setup WNS, SS (ps)              passed          +36.9
Hold WNS, FF (ps)               passed          +6.2
Ports without a buffer          116             0
Clock-pin slew, TT (ps)         not run         30.2
Port register skew (ps)         not run         9.7 (limit 46.9)
Mean clock arrival, SS (ps)     not run         189.9
Utilization, routed             50.2%           50.2%
==============================  ==============  ==============

The check took 3 minutes 51 seconds. The flow's own timing of the routed
slice read +21.0 ps at SS and +8.7 ps of hold at FF, so sign-off's
extraction was 16 ps kinder to setup.

3. Unchecked
============

Only the slack, electrical and clocks groups ran. The SRAM paths rest on the
SRAMs' typical view with its derate and are estimates.
