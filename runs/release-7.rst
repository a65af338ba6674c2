.. ===========================================================================
.. release-7.rst  Release 1.4.2: make release in a clean checkout of c5b90ab
.. ===========================================================================

=============================================================
Run release-7: release 1.4.2 from a clean checkout of c5b90ab
=============================================================

1. What ran
===========

A fresh clone of commit c5b90ab with an empty build folder::

   make -k -j3 release

The commit holds the reset-to-handshake constraints and the top's layout
of run record reset-1 and the figures that runs signoff-top-11 and
signoff-top-b0-11 recorded in the working checkout. The synthesized
netlists and the slice, B0 slice and top DEFs of this build are identical
to those of the working checkout. The clone has no limits lock beside it,
so the lock check read N/A there.

2. Verdicts
===========

::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdu_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS tdu_top_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

The record check passed in each (17, 18, 18 and 19 figures against
``runs/signoff.csv``). The figures are given in the table below.

=================  =========  ========  ==========
Configuration      Setup, SS  Hold, FF  Power, TT
=================  =========  ========  ==========
``tdu_slice``      +88.2 ps   +6.6 ps   18.07 mW
``tdu_slice_b0``   +43.1 ps   +6.3 ps   18.08 mW
``tdu_top``        +46.5 ps   +8.6 ps   159.84 mW
``tdu_top_b0``     +46.5 ps   +8.6 ps   159.85 mW
=================  =========  ========  ==========

3. Project checks
=================

The project checks that ``make release`` runs after the sign-offs gave:

=================================  ==================================================
Check                              Result
=================================  ==================================================
Scan shift, slice, top, B0 slice,  pass (36 chains each at the top)
B0 top
Scan enable pace                   pass: met at scan pace, refused at core pace
Four-state reset run, RTL and      pass (4 and 4)
netlist
SLVT share                         pass
Clock tree slew                    not required: no ``set_max_transition
                                   -clock_path`` in the constraints
Flat timing, func and shift, SS    pass (4 of 4)
and FF
Static drop at the top's cells     pass: 1.039% VDD, 0.978% VSS (limit 2.5%)
Spares, slice, B0 slice, top       pass
Slice utilization                  fail: 50.2% (5,610.1 over 11,173.5 um2), target 52%
=================================  ==================================================

``make`` stopped with an error on the utilization check alone, the
listed miss that release 1.4.1 had too, so release 1.4.2 is not signed
off as a whole.

4. Not run
==========

The hand-off (``make handoff``) was not run on this build.
