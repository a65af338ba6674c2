.. ===========================================================================
.. route-top-4.rst  Top: clock gates fed from their own channel's tap, and
..                  setup under the coupling bound
.. ===========================================================================

==========================================================================
Run route-top-4: clock gates fed from their own channel's tap
==========================================================================

1. The miss
===========

Run signoff-top-3 (and the clean-checkout run signoff-top-4) left one
sign-off item open::

   fail port_skew/func/SS/core_clk: 0.050363 ns (at most 0.0469),
        u_resp_xbar.g_lane[0].out_data[0]$_DFF_P_/CLK at 0.5359, mean 0.4855;
        32 of 1128 port registers over

2. Cause
========

Each lane's 136 output registers stand in the east strip beside their pins,
and the texel pins go bit by bit with the four lanes side by side over the
whole east edge, so every lane's registers span the strip from y = 25 um to
y = 366 um. The placed database had lane 0's output clock gate at y =
366.7 um, beside its arbiter in the north channel, so the flow gave it to
the north tap. The tree builder then moved the gate to the middle of its
registers (y = 223.0 um) and kept its feed from the north tap: 160 um of
clock wire through two buffers (input slews up to 68 ps) ahead of the gate.
On the routed database, extracted at SS, the gate's clock pin saw the edge
at 372.7 ps against 327.0 ps at lane 2's gate beside it, fed from the tap of
channel 2, and lane 0's southern registers were the latest port registers
of the die.

3. Attempts
===========

All judged on the clock tree stage, and the chosen one through routing.

==============================================  ==============================================
Attempt                                         Result
==============================================  ==============================================
Gates given to taps by their registers' mean    The tree was built anew with 190 more clock nets
before the tree (6 gates)                       (898 against 708); the registers spread only
                                                21.6 ps, but the route stage's repair ended at
                                                4,000 tracks of overflow, over the stage's limit
                                                of 2,000, and stopped
After the tree, moved gates fed from the        Leaf buffers of BUFx4 took two large gate pins
nearest register leaf net of the right tap      far away: 11 clock pins over the 60 ps slew aim,
                                                registers up to 677 ps
After the tree, moved gates sharing the net     Lanes 2 and 3 and the fill gate 8 to 24 ps later
of the nearest gate of the right tap            (their feeds took the extra load); registers up to
                                                553 ps
Each moved gate with its own copy of that       With all six gates that stand nearer another
feed's buffer, on the same net                  channel (four fetch miss gates too): the shared
                                                parent nets slowed the fill gate by 24 ps
The same, only for gates more than a slice      Taken: only lane 0's gate moves; its emptied
row's pitch (97.74 um) from their tap's         branch (two buffers) is removed
channel
==============================================  ==============================================

4. Result
=========

The flow's figures, from the stage logs and, for the port registers and
slack, from an own session on the routed database extracted at SS and at
FF (the same session gave +27.0 ps of setup on the layout of run
signoff-top-3, whose sign-off read +27.1 ps):

==============================================  ===============  ===============
Figure                                          route-top-3      route-top-4
==============================================  ===============  ===============
Lane 0 gate's clock pin, SS                     372.7 ps         on its own buffer
                                                                 beside lane 2's
Tap registers at SS after routing (flow)        467.6 to 530.5   462.3 to 515.8
Port registers (1,138), mid arrival, SS         474.7 to 530.5,  462.3 to 515.8,
                                                mean 495.0       mean 493.9
Global route overflow, before and after repair  1,601 / 1,393    918 / 1,126
Hold buffers, clock tree and route stages       2,662 + 6,605    2,424 + 6,602
Setup at SS, extracted                          +27.0 ps         +5.4 ps
Hold at FF, extracted                           +7.7 ps          +7.6 ps
==============================================  ===============  ===============

Setup lost 21.6 ps on the request lanes' head registers: the north tap's
tree lost its long branch and its registers now see the edge about 15 ps
earlier, while their input ports' budgets count from the die's mean
arrival. +5.4 ps is over the flow's margin of 5 ps.

5. Setup under the coupling bound
=================================

The flat timing with the coupling bound of the checks chapter (section 6.4)
then put nine crossbar paths into the east strip and the read request's
``m_axi_arvalid`` under zero at SS, down to -11.3 ps on the sign-off's
parasitics (``u_resp_xbar.g_lane[2].out_data[19]``: +44.3 ps without the
bound). These paths cross the slices on M6 through chains of BUFx2 and
BUFx3 repeaters, many of them RVT and LVT.

Two repairs were tried:

* The route stage's repair on the global routes with the bound on every M6
  wire (M6 taken at 0.2494 fF/um in place of 0.1761): 690 setup endpoints,
  -13.3 ps left, 6,796 hold buffers, and 3,185 tracks of overflow after the
  repair, over the stage's limit. Not taken.
* Taken: the final stage reads the routed top's extracted wires with the
  bound added (``scripts/coupling_bound.py``) and repairs setup at SS with
  threshold swaps alone, which keep every footprint, pin and wire. 58 cells
  were swapped.

The flat timing, with the final stage's own parasitics in place of the
sign-off's (``make check-flat-timing`` with ``FLAT_TOP_NETLIST``,
``FLAT_TOP_SPEF`` and ``FLAT_TOP_DEF`` pointed at the stage's outputs):

==============================================  ===============  ===============
Flat timing, the stage's parasitics             before swaps     after swaps
==============================================  ===============  ===============
func SS setup, without the bound                +10.5 ps         +10.5 ps
func SS setup, with the bound                   -30.4 ps         -6.9 ps
                                                (TNS -319.3)     (TNS -7.9)
func FF hold, without the bound                 +8.3 ps          +7.6 ps
func FF hold, with the bound                    -1.1 ps          -1.1 ps
shift FF hold, with the bound                   (not run)        +2.7 ps
==============================================  ===============  ===============

Left negative with the bound: ``m_axi_arvalid`` (-6.9 ps), the enable pins
of two entry gates of crossbar input 0 (-0.8 and -0.3 ps) and, for hold at
FF, ``g_lane[0].u_lane.skid_entry[39]`` (-1.1 ps). The sign-off's own
figures and the flat timing on its parasitics are in run signoff-top-5.
