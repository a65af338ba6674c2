.. ===========================================================================
.. eco-b0-1.rst  First B0 patch by whole cones, over the cell limit
.. ===========================================================================

===================================================
Run eco-b0-1: B0 patch by cone copies, over budget
===================================================

1. Result
=========

The patched RTL copy was synthesized with the slice's own script: 20,277
cells against 20,333 for A0, with the same 6,811 registers. Both the routed
A0 slice and the B0 netlist were simulated on 16,384 random patterns, with
every register output, SRAM output and input port given the same word in
both. The endpoints whose function changes are listed below.

==========================================  ===========
Endpoints (register D pins)                 Changed
==========================================  ===========
``u_unpacker.pointer[7:2]``                 6
``u_unpacker.shift_pointer[7:2]``           6
``u_predict.value[127:0]``                  128
``u_predict.texel_0_1[31:0]``               32
``u_predict.texel_2_1[31:0]``               32
==========================================  ===========

Bits 0 and 1 of both pointers stay, because lengths 3 and 39 agree there.
Copying the B0 fan-in cone of each changed endpoint, down to nets whose
function the routed slice already has, takes 488 cells, 476 of them for the
predicted texels. That is over the 300 cells of the specification, so the
patch was not applied.

2. Cause
========

In the routed slice the residual width select is no longer a unit of its
own. Synthesis merged it with the dequantizer's adders, and the worst path
of A0 runs from a code bit of the subblock register straight into the full
adders that end at ``u_predict.value``. Every cell between the width decode
and the predicted texels therefore has a new function in B0, and none of
those functions exists in A0.

The kept nets of the unpacker (``width``, ``field``, ``length_sum``) gave no
cut either. Kept nets of equal function were merged, and a merged net keeps
one of the names, so a name does not mark the same place in both netlists.
A0 has no ``length_sum[60]``, and ``width[5]`` carries the same function in
both netlists although code 7 changes that width. Re-driving the named nets left 96 endpoints to whole cones, and
following both netlists back through cells of the same kind patched 371
pins. Both edits failed the endpoint comparison after the patch, at 47 and
140 endpoints, because a re-driven net also fed logic that keeps its A0
function.

3. Fix
======

Any residual width gives a zero residual from zero field bits. The 36 field
bits of the subblock register are therefore held at zero while the code is
7, at the register outputs, and all logic behind them stays as routed. Only
the 12 pointer endpoints then still differ, and their cones take 31 cells.
Run eco-b0-2 applies this.

The table below compares the methods.

==============================================  ============  ===============
Method                                          Cells added   Endpoints left
==============================================  ============  ===============
Cone copy of every changed endpoint             488 (count)   0
Kept names re-driven, rest by cones             not counted   47
Both netlists followed back, pins patched       not counted   140
Field bits held at zero, pointer cones copied   71            0
==============================================  ============  ===============

4. Unchecked
============

The cell counts of the first three methods come from the script's own
comparison and were never placed or proved.
