.. ===========================================================================
.. release-2.rst  Release 1.1: make release in a clean checkout of 2765e00
.. ===========================================================================

===========================================================
Run release-2: release 1.1 from a clean checkout of 2765e00
===========================================================

1. What ran
===========

A fresh clone of commit 2765e00 with an empty build folder::

   make -k -j3 release

``make release`` is ``make signoff`` with ``--release`` on every sign-off
run: it synthesizes both levels, lays out the slice, the B0 ECO and the
top, streams the B0 top, runs the four sign-offs (the slices first, as the
levels check needs) and then the project checks. The layouts of this build
are byte-identical to those of run signoff-top-6 (built at commit 1d7d940:
slice and B0 slice DEF, top DEF, netlist and GDS compared by checksum).

The clone has no limits lock beside it, so the lock check read N/A there;
the same limits files passed the lock check in the working checkout (run
signoff-top-6).

2. Verdicts
===========

::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdu_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS tdu_top_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every report.json reads ``"release": true``. The record check passed in
each (17, 18, 18 and 19 figures against ``runs/signoff.csv``).

==============  =========  ========  =======  ==========  ==========  =============
Configuration   Setup SS   Hold FF   IR       Port skew   Power (TT)  Placed cells
==============  =========  ========  =======  ==========  ==========  =============
tdu_slice       +60.3 ps   +8.3 ps   0.346%   12.3 ps     30.6 mW     25,641
tdu_slice_b0    +24.2 ps   +8.3 ps   0.346%   12.3 ps     30.6 mW     25,693
tdu_top         +5.7 ps    +7.1 ps   2.321%   32.0 ps     259.5 mW    45,113
tdu_top_b0      +5.7 ps    +7.1 ps   2.321%   32.0 ps     259.5 mW    45,113
==============  =========  ========  =======  ==========  ==========  =============

Port skew is the worst over modes and corners (the func SS item of the top
reads 31.0 ps, limit 46.9 ps). The B0 slice's ECO counts 82 cells; the B0
top's frozen check found 0 changes.

3. Project checks
=================

The project checks that ``make release`` ran after the sign-off all
passed::

   PASS scan_en pace: met at scan pace, refused at core pace
   xprop rtl: 4 passed, 0 failed
   xprop netlist: 4 passed, 0 failed
   PASS vt
   PASS ir cells VDD: 1.351% (9.46 mV) at clkbuf_3_6__f_clknet_tap_1 (200.2860, 292.9500) over 429613 cells, limit 2.5%
   PASS ir cells VSS: 0.865% (6.06 mV) at FILLER_1112_147 (7.9920, 300.2400) over 429613 cells, limit 2.5%
   PASS slice utilization: 52.9% (5915.0 over 11173.5 um2), target 52%
   PASS scan shift of the slice
   scan shift: 36 chains, longest 1929, pattern of 2185 bits, 0 chains failed
   PASS scan shift of the top
   flat timing tdu_top func SS: setup WNS       2.2 ps  TNS         0.0 ps  sign-off of tdu_top 5.7 ps with the coupling bound
   flat timing tdu_top shift FF: hold  WNS       1.3 ps  TNS         0.0 ps  sign-off of tdu_top 7.1 ps with the coupling bound
   flat timing tdu_top: 4 passed, 0 failed

The clock slew check has nothing to judge, because the constraints set no
clock-path transition limit (the sign-off's clocks check holds the clock
pins' slew to 60 ps at TT: 34.0 ps). ``make release`` ended with exit 0,
and the whole run took 94.3 minutes.

4. Not run
==========

The release target does not run the B0 top's flat timing
(``check-flat-timing-b0``) or the route trial (``check-top-groute``). The
first passed in the working checkout on the same layouts (run
signoff-top-6). The second is the open ``route_trial`` row of
``signoff/pending``, on a placed top that this release did not change.
