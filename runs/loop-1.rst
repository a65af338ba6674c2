.. ===========================================================================
.. loop-1.rst  Block register into the bit pointer
.. ===========================================================================

=====================================================
Run loop-1: the block register into the bit pointer
=====================================================

1. Starting point
=================

The loop slack script (``scripts/loop_slack.tcl``, run by ``make
loop-slack`` for the hand-off) timed the bit-pointer loop from pointer
register to pointer register only. Since release 1.4 the unpacker's block
register, which feeds the loop's position select, launches from a gated
clock, and its paths into the pointer were timed by sign-off among all
others but given no figure of their own (run record power-1, section 9).

2. Change
=========

The script now also times every path from the block register
(``u_decoder.u_unpacker.block*``, 128 registers, or the pattern in
``LOOP_BLOCK_PATTERN``) to the pointer's data pins on the same sign-off
netlist, parasitics and constraints, and writes the worst as ``block into
pointer slack`` with its path, after the loop's own figure. It fails when
the pattern matches no cell, when a matched cell is no register, or when no
path is timed. The loop's figure and the lines that the hand-off reads are
unchanged. ``make loop-slack`` fails unless both figures are written.

3. Results
==========

Read on the sign-off runs of the working checkout at commit cd4fe5a, whose
slice layouts are those of release 1.4.1 (signoff-a0-6, signoff-b0-6), at
SS:

========  ================  ============================  =======================
Stepping  Loop slack        Block into pointer slack      Worst block path
========  ================  ============================  =======================
A0        +180.1 ps         +207.1 ps                     ``block[41]`` to
                                                          ``pointer[5]``
B0        +81.8 ps          +145.9 ps                     ``block[33]`` to
                                                          ``pointer[6]``
========  ================  ============================  =======================

The block register's paths keep more slack than the loop in both
steppings, so the loop's figure stays the one held to the bars.

The new part was run once on bad input each way: with
``LOOP_BLOCK_PATTERN='u_decoder.u_unpacker.no_such_block*'`` it stopped
with "no cell matches", and with ``LOOP_BLOCK_PATTERN='u_decoder._285*'``
(inverters of the decoder) with "u_decoder._2857_ ... is no register".
Both exited 1, and the first, given a report path, wrote no report.
