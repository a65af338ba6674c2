.. ===========================================================================
.. cts-1.rst  First clock tree of the slice, SRAM clock pins
.. ===========================================================================

=========================================
Run cts-1: slice clock tree and SRAM pins
=========================================

1. Result
=========

The placed slice of run place-1 got its clock tree with the SRAM clock pins
taken off the net, as the tree builder would otherwise give the SRAMs a tree
of their own. The tree was built with RVT buffers to a slew of 45 ps at SS
and a skew bound of 30 ps. On its own it met both, as its log shows::

   [INFO CTS-0901]  Latency 202.0 - 215.9 ps, skew 13.9 ps, largest slew at a register 44.9 ps, wire 17380 um

Each SRAM clock pin was then joined to the nearest leaf net of the register
tree. The 25 fF of an SRAM clock pin is about twice the load of the 24
flip-flops that a leaf drives, so those five leaves slowed down::

   clock before_repair: slowest clock pin 113.1 ps at held[1][111]$_DFFE_PP_/CLK, 125 of 6815 pins over 60 ps (all corners)

2. Fix
======

Each SRAM now gets a buffer of its own, of the leaf buffers' size, driven
from the net that feeds the nearest leaf buffer. The SRAM then sees about the
registers' arrival, and no leaf carries its load. The results before and
after are compared in the table below, from the flow's own estimate at
placement, both corners together.

===================================  ==========  ==========
Figure                               Leaf net    Own buffer
===================================  ==========  ==========
Slowest clock pin (ps, SS)           113.1       53.6
Clock pins over 60 ps                125         0
Skew after the SRAMs joined (ps)     59.5        42.8
Setup WNS at SS (ps)                 +12.5       +43.6
Hold WNS at FF (ps)                  +5.6        +5.3
===================================  ==========  ==========

3. Unchecked
============

The skew figures are the tree builder's estimate with the SRAMs included,
derates and both corners mixed. The clock figures of sign-off are in run
route-1. About 2,100 hold buffers were added after the tree, most of them on
the scan paths and the slice inputs, whose minimum input delay is 0.
