.. ===========================================================================
.. release-4.rst  Release 1.3: make release in a clean checkout of c215cb6
.. ===========================================================================

===========================================================
Run release-4: release 1.3 from a clean checkout of c215cb6
===========================================================

1. What ran
===========

A fresh clone of commit c215cb6 with an empty build folder::

   make -k -j3 release

``make release`` synthesizes both levels, lays out the slice with its
spares, makes stepping B0 as the metal-only change on them, lays out the
top with its spares and its hold buffers for the coupling bound, streams
the B0 top, runs the four sign-offs with ``--release`` and then the project
checks, the spare reports and the B0 scan shift included. The slice, B0
slice and top DEFs and the top GDS of this build are identical to those of
the working checkout (runs spares-1, signoff-a0-5, signoff-b0-5). The clone
has no limits lock beside it, so the lock check read N/A there; the same
limits and testbench files passed the lock check in the working checkout
(run signoff-top-8).

2. Verdicts
===========

::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdu_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS tdu_top_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every report.json reads ``"release": true``, and the record check passed in
each (17, 18, 18 and 19 figures against ``runs/signoff.csv``). The top's
figures were recorded by run signoff-top-8, on the layout before the 22
buffers of the flat check's list, and the release run's figures on the
final layout agree with them within the record check's bounds.

==============  =========  ========  =======  ==========  ==========  =============
Configuration   Setup SS   Hold FF   IR       Port skew   Power (TT)  Placed cells
==============  =========  ========  =======  ==========  ==========  =============
tdu_slice       +75.3 ps   +5.9 ps   0.346%   8.2 ps      30.6 mW     25,562
tdu_slice_b0    +25.8 ps   +5.9 ps   0.346%   8.3 ps      30.6 mW     25,562
tdu_top         +32.9 ps   +7.1 ps   2.326%   33.2 ps     261.0 mW    36,223
tdu_top_b0      +32.9 ps   +7.1 ps   2.326%   33.2 ps     261.1 mW    36,223
==============  =========  ========  =======  ==========  ==========  =============

The B0 slice's frozen check found its base layers, clock tree, pins,
outline and the layers V5 and M6 unchanged, and ``eco_cells`` is 0. The
B0 top's frozen check found 0 changes.

3. Project checks
=================

The project checks that ``make release`` ran after the sign-off all
passed::

   PASS scan_en pace: met at scan pace, refused at core pace
   xprop rtl: 4 passed, 0 failed
   xprop netlist: 4 passed, 0 failed
   PASS vt
   PASS ir cells VDD: 1.324% (9.26 mV) at hold17172 (223.5330, 390.6900) over 427552 cells, limit 2.5%
   PASS ir cells VSS: 1.126% (7.88 mV) at FILLER_1045_167 (9.0720, 282.4200) over 427552 cells, limit 2.5%
   PASS slice utilization: 52.9% (5909.0 over 11173.5 um2), target 52%
   PASS spares: 336 spares in 4 regions (336 free, 0 used), 71 ties, 48 registers measured
   PASS spares: 336 spares in 4 regions (185 free, 151 used), 71 ties, 48 registers measured
   PASS spares: 180 spares in 4 regions (180 free, 0 used), 60 ties, 0 registers measured
   PASS scan shift of the slice
   PASS scan shift of the B0 slice
   flat timing tdu_top func SS: setup WNS      26.2 ps  TNS         0.0 ps  sign-off of tdu_top 32.9 ps with the coupling bound
   flat timing tdu_top shift FF: hold  WNS       0.1 ps  TNS         0.0 ps  sign-off of tdu_top 7.1 ps with the coupling bound
   flat timing tdu_top: 4 passed, 0 failed
   scan shift: 36 chains, longest 1929, pattern of 2185 bits, 0 chains failed
   PASS scan shift of the top
   scan shift: 36 chains, longest 1929, pattern of 2185 bits, 0 chains failed
   PASS scan shift of the B0 top

The spare report's negative test passed on its good case and failed as
expected on each of its six bad ones. The clock slew check has nothing to
judge, because the constraints set no clock-path transition limit (the
sign-off's clocks check holds the clock pins' slew to 60 ps at TT:
31.4 ps). ``make release`` ended with exit 0, and the whole run took 102.3
minutes, beside a CI run in another clone for its first 13 minutes.
