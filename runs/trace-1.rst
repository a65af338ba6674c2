.. ===========================================================================
.. trace-1.rst  Two differences between the flow, flat timing and sign-off
.. ===========================================================================

=====================================================================
Run trace-1: the flow's extraction and the output port reference
=====================================================================

1. Starting point
=================

Release 1.4.1 (commit 4a54d3e) left two differences between timers
untraced (run record power-2, integration notes section 10):

- The layout flow reads the top's wires over the slices up to 8 ps a stage
  and 25 ps a path faster than sign-off, for instance the fill data from
  ``u_fetch.fill_data[14]`` into ``u_slice_6``. The top's threshold
  recovery keeps 70 ps under the coupling bound to cover it.
- Flat timing reads the path from the port 1 reset synchronizer
  ``u_clk_rst.g_port[1].u_port_sync.second_n`` to ``m_axi_arvalid`` at
  +27.4 ps of setup at SS, where the top's sign-off reports no setup under
  +44.0 ps.

Both were read on the routed top of the working checkout at 306d9be, whose
layout is that of release 1.4.1, and on its sign-off run signoff-top-10.
Nothing in the design or the flow changed.

2. Extraction of long wires
===========================

The layout's timer, loaded with the routed top, read the fill path at
+71.7 ps with the flow's parasitics and at +46.0 ps with sign-off's, with
the same netlist, constraints and cells. The difference lies in the wires
alone: the wire delay into each repeater of the chain over the slices,
``load_slew6294`` to ``rebuffer13156``, is 12.1 to 12.9 ps with the flow's
parasitics and 19.5 to 21.5 ps with sign-off's, and the slews at the far
ends 74 to 79 ps against 90 to 98 ps.

The two extractions agree on the totals. On net ``net6295``, from
``load_slew6294`` to ``load_slew6295``, the flow has 19.47 fF and
1,326 ohm, sign-off 20.02 fF and 1,332 ohm; over all 38,427 nets the flow
has 130.5 pF and sign-off 123.9 pF. They differ in how the capacitance is
spread. Most of that net is one straight wire of 1,118 ohm, with 10.5 fF
of coupling to ``net6285``, the fill bit beside it, and a few fF more to
other neighbours. The flow's extraction cuts that wire into 23 pieces of
48.6 ohm with about 0.75 fF at each node. Sign-off's parasitics keep it as
one resistor, with 1.95 fF at its near node and the wire's coupling
capacitance, about 15 fF, at its far node. The delay of a line with its
capacitance at the far end is about twice that of a uniform line of the
same resistance and capacitance: here about 20 ps against 10 ps, which is
the 8 ps a stage seen above. The flow's three extraction settings (for
timing, plain, and plain with the cut resistances that sign-off sets) gave
the same +71.7 ps.

The long straight wires of the top, the fill bus and the crossbar's
outputs over the slices, therefore read slower in sign-off than in the
flow, by about half the product of the wire's resistance and its coupling
capacitance. The recovery's floor of 70 ps (the top's 30 ps bar, this gap
and a margin) stands for it, and is now accounted for.

3. Output ports against the clock
=================================

The project's constraints give each AXI4 output a budget of 470 ps before
the edge, counted from the mean clock arrival at the registers: the SDC
names a reference register at that mean, here
``u_resp_xbar.g_input[4].g_entry[0].stored[43]``. With sign-off's netlist,
parasitics and the constraints as sign-off reads them, the layout's timer
found the mean at 465.96 ps at SS, as sign-off does (465.9 ps), and timed
``second_n`` to ``m_axi_arvalid`` at +27.40 ps, as flat timing does. In
that setup check the reference register's clock counts at its early
arrival, 430.26 ps, with the 5% early derate of the constraints on the
whole tree, and 12.92 ps of common-path credit are given back.

Sign-off lists the same end twice: as a setup end of the reset input's
maximum delay (+125.5 ps, the path from ``rst_n``), and as an output setup
end at +85.8 ps, from ``second_n``. Its port budgets count from the mean
clock arrival ('signoff help timing', port budgets), so the early derate
of the reference register's latency, about 36 ps here, does not fall on
them. The path, its cells and its parasitics are the same in both.

Flat timing keeps the constraints' reading. By it the top's worst setup
at SS is this output, +27.4 ps, under the 30 ps that the power recovery
keeps as the top's setup bar; sign-off's setup figure (+44.0 ps) and its
output reading (+85.8 ps) are above it. The difference is listed in the
integration notes, section 10, with the extraction of section 2.

4. Result
=========

=========================================  =======================================
Difference                                 Cause
=========================================  =======================================
Flow against sign-off, wires over the      Sign-off's parasitics give a straight
slices, up to 8 ps a stage                 wire one resistor with its coupling
                                           capacitance at one end; the flow's cut
                                           it into pieces of about 49 ohm.
Flat timing against sign-off,              The SDC's output delay counts from a
``second_n`` to ``m_axi_arvalid``,         reference register, whose early
+27.4 against +85.8 ps                     (derated) arrival sets the check;
                                           sign-off's port budget counts from the
                                           mean arrival.
=========================================  =======================================
