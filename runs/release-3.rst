.. ===========================================================================
.. release-3.rst  Release 1.2: make release in a clean checkout of de5a722
.. ===========================================================================

===========================================================
Run release-3: release 1.2 from a clean checkout of de5a722
===========================================================

1. What ran
===========

A fresh clone of commit de5a722 with an empty build folder::

   make -k -j3 release

``make release`` synthesizes both levels, lays out the slice, the B0 ECO
and the top (now with its recovery stage), streams the B0 top, runs the
four sign-offs with ``--release`` and then the project checks, the B0 scan
shift included. The layouts of this build are byte-identical to those of
runs clock-top-1 and signoff-top-7 in the working checkout (slice and B0
slice DEF, top DEF, netlist and GDS, B0 top GDS compared by checksum). The
clone has no limits lock beside it, so the lock check read N/A there; the
same limits and testbench files passed the lock check in the working
checkout (run signoff-top-7).

A first clean run of commit 4ecf1ef, before the top's figures were
recorded, was stopped once both slices had passed: its top's record check
would have compared the new layout with release 1.1's figures.

2. Verdicts
===========

::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdu_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS tdu_top_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every report.json reads ``"release": true``, and the record check passed in
each (17, 18, 18 and 19 figures against ``runs/signoff.csv``).

==============  =========  ========  =======  ==========  ==========  =============
Configuration   Setup SS   Hold FF   IR       Port skew   Power (TT)  Placed cells
==============  =========  ========  =======  ==========  ==========  =============
tdu_slice       +60.3 ps   +8.3 ps   0.346%   12.3 ps     30.6 mW     25,641
tdu_slice_b0    +24.2 ps   +8.3 ps   0.346%   12.3 ps     30.6 mW     25,693
tdu_top         +36.3 ps   +7.1 ps   2.320%   34.3 ps     258.9 mW    38,301
tdu_top_b0      +36.3 ps   +7.1 ps   2.320%   34.3 ps     258.9 mW    38,301
==============  =========  ========  =======  ==========  ==========  =============

Port skew is the worst over modes and corners (the func SS item of the top
reads 34.1 ps, limit 46.9 ps). The B0 top's frozen check found 0 changes.

3. Project checks
=================

The project checks that ``make release`` ran after the sign-off all
passed::

   PASS scan_en pace: met at scan pace, refused at core pace
   xprop rtl: 4 passed, 0 failed
   xprop netlist: 4 passed, 0 failed
   PASS vt
   PASS ir cells VDD: 1.315% (9.20 mV) at FILLER_1053_3808 (205.6860, 284.3100) over 439916 cells, limit 2.5%
   PASS ir cells VSS: 0.856% (5.99 mV) at FILLER_359_3837 (207.2520, 97.2000) over 439916 cells, limit 2.5%
   PASS slice utilization: 52.9% (5915.0 over 11173.5 um2), target 52%
   PASS scan shift of the slice
   PASS scan shift of the B0 slice
   scan shift: 36 chains, longest 1929, pattern of 2185 bits, 0 chains failed
   PASS scan shift of the B0 top
   PASS scan shift of the top
   flat timing tdu_top func SS: setup WNS       9.3 ps  TNS         0.0 ps  sign-off of tdu_top 36.3 ps with the coupling bound
   flat timing tdu_top shift FF: hold  WNS       6.3 ps  TNS         0.0 ps  sign-off of tdu_top 7.1 ps with the coupling bound
   flat timing tdu_top: 4 passed, 0 failed

The clock slew check has nothing to judge, because the constraints set no
clock-path transition limit (the sign-off's clocks check holds the clock
pins' slew to 60 ps at TT: 33.3 ps). ``make release`` ended with exit 0,
and the whole run took 87.9 minutes.

4. Against release 1.1
======================

No margin of the list in run record clock-top-1 was given away beyond the
figures below, which are worse than release 1.1's and stay within their
limits: port register skew 34.1 ps against 31.0 ps (limit 46.9 ps), hold
at FF +7.07 ps against +7.14 ps (bar 6 ps), and leakage at TT 76.0 uW
against 74.4 uW. Run record clock-top-1 gives the causes.

5. Not run
==========

The release target does not run the B0 top's flat timing
(``check-flat-timing-b0``) or the route trial (``check-top-groute``). The
route trial is the open ``route_trial`` row of ``signoff/pending``, which
run clock-top-1 ran again (1,187 tracks). The B0 top's flat timing ran in
the working checkout on the same layouts afterwards and passed in all four
modes and corners (with the coupling bound: setup +9.3 ps at SS, hold
+6.3 ps at FF).
