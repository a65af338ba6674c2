.. ===========================================================================
.. release-5.rst  Release 1.4: make release in a clean checkout of b886e07
.. ===========================================================================

===========================================================
Run release-5: release 1.4 from a clean checkout of b886e07
===========================================================

1. What ran
===========

A fresh clone of commit b886e07 with an empty build folder::

   make -k -j3 release

``make release`` synthesizes both levels with the gated slice RTL, lays out
the slice, makes stepping B0 as the metal-only change on it, lays out the
top, streams the B0 top, runs the four sign-offs with ``--release`` and
then the project checks. The slice, B0 slice and top DEFs of this build are
identical to those of the working checkout (runs power-1, signoff-a0-6,
signoff-b0-6, signoff-top-9). The clone has no limits lock beside it, so
the lock check read N/A there. The same limits and testbench files passed
the lock check in the working checkout (run signoff-top-9).

A first clone was run with ``--release --record`` to write the top's
figures in the same run. Sign-off refuses that pair ("CI and releases
compare figures with the record; write it in a run of your own"), so the
top's figures were recorded by runs signoff-top-9 and signoff-top-b0-9 in
the working checkout first, and this run compared against them.

2. Verdicts
===========

::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdu_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS tdu_top_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

The record check passed in each (17, 18, 18 and 19 figures against
``runs/signoff.csv``), and every figure equals that of the working
checkout's runs.

==============  =========  ========  =======  ==========  ==========  =============
Configuration   Setup SS   Hold FF   IR       Port skew   Power (TT)  Placed cells
==============  =========  ========  =======  ==========  ==========  =============
tdu_slice       +88.2 ps   +6.6 ps   0.197%   10.5 ps     18.07 mW    21,738
tdu_slice_b0    +43.1 ps   +6.3 ps   0.197%   10.5 ps     18.08 mW    21,738
tdu_top         +42.5 ps   +5.7 ps   1.382%   19.4 ps     160.6 mW    36,698
tdu_top_b0      +42.5 ps   +5.7 ps   1.382%   19.4 ps     160.7 mW    36,698
==============  =========  ========  =======  ==========  ==========  =============

The B0 slice's frozen check found its base layers, clock tree, pins,
outline and the layers V5 and M6 unchanged, and ``eco_cells`` is 0. The
B0 top's frozen check found 0 changes.

3. Project checks
=================

The project checks that ``make release`` ran after the sign-off gave the
lines below. Every check passed but the slice's utilization, which stands
in the pending list (the outline fixed at RTL freeze is kept, and the gated
slice is smaller)::

   PASS scan_en pace: met at scan pace, refused at core pace
   xprop rtl: 4 passed, 0 failed
   PASS vt
   PASS ir cells VDD: 0.950% (6.65 mV) at clkbuf_leaf_2_clknet_tap_1 (63.2340, 291.8700) over 426245 cells, limit 2.5%
   PASS ir cells VSS: 0.900% (6.30 mV) at FILLER_707_5121 (276.5880, 191.1600) over 426245 cells, limit 2.5%
   FAIL slice utilization: 50.2% (5610.1 over 11173.5 um2), target 52%
   xprop netlist: 4 passed, 0 failed
   PASS spares: 336 spares in 4 regions (336 free, 0 used), 71 ties, 0 tied cells with 0 inputs, 48 registers measured
   PASS spares: 336 spares in 4 regions (194 free, 142 used), 71 ties, 28 tied cells with 122 inputs, 48 registers measured
   PASS spares: 180 spares in 4 regions (180 free, 0 used), 60 ties, 0 tied cells with 0 inputs, 0 registers measured
   flat timing tdu_top func SS: setup WNS      41.5 ps  TNS         0.0 ps  sign-off of tdu_top 42.5 ps with the coupling bound
   PASS flat timing tdu_top func SS
   PASS flat timing tdu_top shift SS
   scan shift: 4 chains, longest 1703, pattern of 1959 bits, 0 chains failed
   PASS scan shift of the slice
   flat timing tdu_top func FF: hold  WNS       5.7 ps  TNS         0.0 ps  sign-off of tdu_top 6.1 ps with the coupling bound
   PASS flat timing tdu_top func FF
   scan shift: 4 chains, longest 1703, pattern of 1959 bits, 0 chains failed
   PASS scan shift of the B0 slice
   flat timing tdu_top shift FF: hold  WNS       6.7 ps  TNS         0.0 ps  sign-off of tdu_top 5.7 ps with the coupling bound
   PASS flat timing tdu_top shift FF
   flat timing tdu_top: 4 passed, 0 failed
   scan shift: 36 chains, longest 1929, pattern of 2185 bits, 0 chains failed
   PASS scan shift of the top
   scan shift: 36 chains, longest 1929, pattern of 2185 bits, 0 chains failed
   PASS scan shift of the B0 top

The spare report's negative test passed on its good case and failed as
expected on each of its six bad ones. The clock slew check has nothing to
judge, because the constraints set no clock-path transition limit.
``make release`` ended with exit 2, on the utilization check alone, and
the whole run took 81.4 minutes, beside a CI run of commit 9de44b5 in
another clone for 11 minutes of it (it passed, in 651 s).

4. Release
==========

Release 1.4 is commit b886e07 (tag ``v1.4``). Every level passes its whole
sign-off in both steppings under the release bars, and every project check
passes but the slice's utilization, so release 1.4 is not signed off as a
whole. Release 1.3 (commit c215cb6) stays the last release signed off in
full. The open items of release 1.4 stand in ``signoff/pending`` and in run
record power-1, section 9.
