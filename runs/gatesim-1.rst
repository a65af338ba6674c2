.. ===========================================================================
.. gatesim-1.rst  Slice checks held until the first reset
.. ===========================================================================

=============================================================
Run gatesim-1: gate-level runs of the top from a random start
=============================================================

1. Failure
==========

In runs signoff-top-1 and signoff-top-2 the gate-level runs of the
synthesized top failed from random start seed 2 in every test, while the
routed netlist and seeds 1, 3 and all ones passed. The slice RTL's
slot-count assertion ("response slot count out of range") fired at time 0.

2. Cause and fix
================

The sign-off's gate-level runs keep the slices as RTL inside the top's
netlist. Their assertions were disabled only while ``reset_n`` was low, and
at time 0 the reset had not yet reached the slices, so the random start
state of the slot counters was judged. The sign-off rule is that no output
is judged before reset has acted.

Every simulation-only assertion of the slice and of its units (fill buffer,
tag and miss unit, texel banks, unpacker) is now disabled until the unit has
seen its reset low once. This is the only change to the frozen RTL (commit
d16c393), and it lies inside ``ifndef SYNTHESIS`` blocks. Both synthesized
netlists are byte-identical to those of RTL freeze.

3. Result
=========

The gate-level runs of run signoff-top-3 are listed below.

=======================  ===================  ===================
Netlist                  signoff-top-2        signoff-top-3
=======================  ===================  ===================
Synthesized, seed 1      11 of 11             11 of 11
Synthesized, seed 2      0 of 11              11 of 11
Synthesized, seed 3      11 of 11             11 of 11
Synthesized, all ones    11 of 11             11 of 11
Routed, every start      44 of 44             44 of 44
=======================  ===================  ===================

The slice's own gate-level runs pass in runs signoff-a0-3 and
signoff-b0-3.
