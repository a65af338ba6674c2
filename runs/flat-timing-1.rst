.. ===========================================================================
.. flat-timing-1.rst  Port reference and coupling bound in flat timing
.. ===========================================================================

=====================================================================
Run flat-timing-1: flat timing of the top of run signoff-top-3
=====================================================================

1. Port reference
=================

In run signoff-top-2 the flat run missed hold by 0.6 ps at FF in mode
``shift`` on the path from ``s_axil_arvalid`` to ``u_cfg_regs.ar_ready``,
where the top's own sign-off kept +6.2 ps. The constraints set port delays
against the clock arrival at the register nearest the mean of the level's
registers. The flat run answered that query over the slices' registers as
well and picked another register, so every port path moved against the
sign-off.

The script now answers the query with the register that the top's sign-off
chose (its timing facts name one for each clock) and compares every port
delay of the flat run, value and reference register, with the constraints
as the sign-off read them. A missing facts file, a missing reference row or
a reference pin that does not exist fails the run. In all four sessions 0
of 2,192 (func) and 2,196 (shift) port delays differ, and each reference
register's clock latency is within 0.1 ps of the sign-off's.

2. Coupling bound
=================

Neither level extracts the capacitance between the top's M6 wires over a
slice and the slice's M5 wires under them (design review, case C5). The
bound adds 0.0733 fF/um to every top net for its length of M6 over a slice
and 0.0676 fF/um to every slice net for its length of M5, as if the other
layer were full, grounded with a Miller factor of 1. It added 5.09 pF on
3,655 top nets and 2.09 pF on 3,622 nets of each slice. The assumptions
stand in the project checks document, section 6.4.

3. Result
=========

The slacks of the top of run signoff-top-3 are listed below, in ps.

======  ======  =====  ===============  ======  ===================
Mode    Corner  Check  Top's sign-off   Flat    Flat with the bound
======  ======  =====  ===============  ======  ===================
func    SS      setup  +27.1            +26.0   +4.7
func    SS      hold   +18.7            +19.0   +17.5
func    FF      hold   +7.1             +7.1    -3.0
shift   SS      hold   +18.7            +19.0   +17.5
shift   FF      hold   +7.1             +7.1    +4.3
======  ======  =====  ===============  ======  ===================

With the bound, hold at FF in mode func misses on three request lane
registers: ``g_lane[0].u_lane.count[1]`` (-3.0 ps), and ``skid_entry[8]`` of
lanes 2 (-1.0 ps) and 1 (-0.4 ps). The bound raises the clock nets over the
slices too (``clknet_tap_1`` gains 11.9 fF), so the capture clock of these
registers arrives later. Hold inside the slices keeps +7.6 ps. The miss
stays in the pending list: mending it needs the top's hold repair to carry
the bound, which was not run.

Both changes were seen to fail on bad inputs: a wrong reference register in
a scratch copy of the sign-off's facts made 2,196 port delays differ, a
missing reference row failed the run, and a doubled capacitance failed the
bound's own check on ``clknet_tap_1``. The B0 flat run was not made, since
the B0 top has no sign-off yet.
