.. ===========================================================================
.. release-6.rst  Release 1.4.1: make release in a clean checkout of 4a54d3e
.. ===========================================================================

=============================================================
Run release-6: release 1.4.1 from a clean checkout of 4a54d3e
=============================================================

1. What ran
===========

A fresh clone of commit 4a54d3e with an empty build folder::

   make -k -j3 release

The commit holds the top's input hold buffers and threshold recovery of
run record power-2 and the figures that runs signoff-top-10 and
signoff-top-b0-10 recorded in the working checkout. The slice, B0 slice
and top DEFs of this build are identical to those of the working checkout.
The clone has no limits lock beside it, so the lock check read N/A there.

A first clone of the same commit stopped when the disk filled during its
slice sign-off (a write error in the DRC check), beside the working
checkout's project checks and 11 GB of layout trials. Its folder was
deleted with the trials and older release clones, and this run started
again from an empty clone.

2. Verdicts
===========

::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdu_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS tdu_top_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

The record check passed in each (17, 18, 18 and 19 figures against
``runs/signoff.csv``). The figures are given in the table below.

==============  =========  ========  =======  ==========  ==========  =============
Configuration   Setup SS   Hold FF   IR       Port skew   Power (TT)  Placed cells
==============  =========  ========  =======  ==========  ==========  =============
tdu_slice       +88.2 ps   +6.6 ps   0.197%   10.5 ps     18.07 mW    21,738
tdu_slice_b0    +43.1 ps   +6.3 ps   0.197%   10.5 ps     18.08 mW    21,738
tdu_top         +44.0 ps   +7.3 ps   1.381%   19.4 ps     160.2 mW    36,704
tdu_top_b0      +44.0 ps   +7.3 ps   1.381%   19.4 ps     160.2 mW    36,704
==============  =========  ========  =======  ==========  ==========  =============

The B0 slice's ``eco_cells`` is 0 and the B0 top's frozen check found 0
changes.

3. Project checks
=================

The project checks that ``make release`` ran after the sign-off gave the
lines below. Every check passed but the slice's utilization, which stands
in the pending list::

   PASS scan_en pace: met at scan pace, refused at core pace
   xprop rtl: 4 passed, 0 failed
   PASS vt
   PASS ir cells VDD: 0.948% (6.64 mV) at FILLER_1081_1169 (63.1800, 291.8700) over 426237 cells, limit 2.5%
   PASS ir cells VSS: 0.873% (6.11 mV) at FILLER_707_5121 (276.5880, 191.1600) over 426237 cells, limit 2.5%
   FAIL slice utilization: 50.2% (5610.1 over 11173.5 um2), target 52%
   xprop netlist: 4 passed, 0 failed
   PASS spares: 336 spares in 4 regions (336 free, 0 used), 71 ties, 0 tied cells with 0 inputs, 48 registers measured
   PASS spares: 336 spares in 4 regions (194 free, 142 used), 71 ties, 28 tied cells with 122 inputs, 48 registers measured
   PASS spares: 180 spares in 4 regions (180 free, 0 used), 60 ties, 0 tied cells with 0 inputs, 0 registers measured
   PASS flat timing tdu_top func SS
   PASS flat timing tdu_top shift SS
   PASS scan shift of the slice
   PASS scan shift of the B0 slice
   PASS flat timing tdu_top func FF
   PASS flat timing tdu_top shift FF
   PASS scan shift of the top
   PASS scan shift of the B0 top

The clock slew check has nothing to judge, because the constraints set no
clock-path transition limit. ``make release`` ended with exit 2, on the
utilization check alone, and the whole run took 76.5 minutes. CI
(``.ci/run`` with an empty HOME, in another clone) passed on commit
9a27937 in 644 s beside it.

4. Release
==========

Release 1.4.1 is commit 4a54d3e (tag ``v1.4.1``). Every level passes its
whole sign-off in both steppings under the release bars, and every project
check passes but the slice's utilization, so release 1.4.1 is not signed
off as a whole. Release 1.3 (commit c215cb6) stays the last release signed
off in full. The open items stand in ``signoff/pending`` and in run record
power-2, section 5.
