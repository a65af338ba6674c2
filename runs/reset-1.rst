.. ===========================================================================
.. reset-1.rst  Reset-to-handshake bounds on the clear path
.. ===========================================================================

========================================================
Run reset-1: reset-to-handshake bounds on the clear path
========================================================

1. Starting point
=================

An asserted reset closes the handshake outputs of its domain through the
asynchronous clear of each port group's synchronizer and release register
and the port gate (``port_enable = sync_n && release_n``, and
``lite_sync_n && lite_rst_n`` for AXI4-Lite). The timing constraints bound
each path from a reset pin to those outputs to the port's output delay plus
one core cycle (1,313, 1,408 and 1,878 ps). The timer times a
clear-to-output arc only with ``sta_preset_clear_arcs_enabled`` set, and
nothing set it. In functional mode the bounds for the lanes and AXI4-Lite
therefore matched only structural paths through the remains of the
test-mode select, which carry no transition with ``test_mode`` at 0, and
the AXI4 bound had been taken out. The flow's bounds timed the bypass only.

2. The check before the mend
============================

Sign-off of release 1.4.1's layout, with the AXI4 bound put back and
nothing else changed (``signoff run --only timing``), passed and timed
these paths at SS only through the select:

==========================  ===================  ====================
Endpoint                    Slack (sign-off)     Path
==========================  ===================  ====================
``req_ready[3]``            +582.2 ps            select, 359.6 ps
``m_axi_arvalid``           +595.5 ps            select, 342.5 ps
``s_axil_arready``          +590.2 ps            select, 352.0 ps
==========================  ===================  ====================

The router's timer on the same netlist, parasitics and constraints, with
the arcs enabled, timed the closing paths at 584.8 ps to ``tex_valid[1]``
(port 2 synchronizer), 631.3 ps to ``m_axi_arvalid`` (port 1 release
register) and 576.2 ps to ``s_axil_arready`` (lite synchronizer). With each
bound set 488 ps too tight (450 ps inside the block), the same timer passed
all three groups with the arcs off (+90.4, +107.6 and +98.0 ps, on the
select) and failed all three with them on (-134.8, -181.3 and -126.2 ps, on
the clear). The constraints as they stood could not see a closing path that
missed its bound.

3. Attempts
===========

Enabling the arcs alone also opened the clears of the last pipeline stages
``core_rst_n`` and ``lite_rst_n``, which fan out to the synchronous resets
of 443 core and 71 lite registers. Under the 938 ps bound from the reset
pins those read -67.7 ps and -344.0 ps. They close no port, and the units
sample them on a clock edge within the reset's minimum length, so their
clear arcs are disabled. The lite port gate also closes through its
synchronizer, so it stays bounded. The slice rows' copies ``row_rst_n``
showed only in flat timing, where the release of the row reset ran
through the clear arc of each slice's reset register into the slice's
logic as a data path (-322.7 ps). Their clear arcs are disabled too, and
the flat timing script leaves the slice's own clear arcs out, as the
slice's constraints do.

The attempts on the top's layout are listed below (flow figures at SS).

=====  ==============================================  =========  ==========================
Step   Constraints                                     Setup      Outcome
=====  ==============================================  =========  ==========================
1      arcs enabled in all modes, nothing disabled     -125.2 ps  synthesis netlist changed;
                                                                  the 514 reset ends failed
                                                                  the 938 ps bound, and the
                                                                  crossbar fell to -103 ps
2      pipeline clears disabled; synthesis reads       -61.3 ps   ``rst_n`` to
       its own SDC without the arcs (netlist                      ``m_axi_arvalid`` -61.3 ps
       identical to release 1.4.1's)
3      as 2, and the flow's resets without a           +38.3 ps   flat timing with the
       maximum input delay                                        coupling bound -0.1 ps
4      as 3, and the core port groups' synchronizer    +37.3 ps   kept
       outputs and release registers on the SLVT
       flop; ``row_rst_n`` clears disabled
=====  ==============================================  =========  ==========================

The synthesis tool honours the arc setting, but its unmapped registers have
no pins for a disabled arc to name, so the top's synthesis reads
``constraints/tdu_top.synth.sdc``, the functional constraints with both
settings taken back. The flow gave its static inputs a maximum input delay
of 0 on the reference register, so each bound counted from that register's
clock arrival (507.9 ps at SS) and left 430 ps for the AXI4 path, which
needs about 560. The bounds count from the pin in functional mode, so the
flow now sets only the minimum input delay, which its hold repair needs.

That input delay had also made the reset distribution critical in the
flow, so without it placement came out differently. On the layout of step
3 flat timing read ``m_axi_arvalid`` from the port 1 synchronizer at
+21.7 ps, and -0.1 ps with the coupling bound (bar +3 ps), where the final
stage read +64.2 ps. The difference is the known one on output ports
(run record trace-1): the constraints count the output from the reference
register's early clock arrival, which the two timers take on different
registers (5.6 against 35.0 ps of common clock), and the flow's parasitics
read the long wire from the middle of channel 1 to the west edge 38.7 ps
faster. The flop was RVT, because the threshold swaps of the final stage go
by its own reading. The final stage now puts the six synchronizer outputs
and release registers of the core port groups on the SLVT flop and keeps
them out of the threshold recovery.

4. Result
=========

The top was laid out again from the same netlist (step 4 in the run table)
and signed off in both steppings. The figures of sign-off run
signoff-top-11 at SS on its own parasitics are listed below.

=============================  ========  ==============  ===========  =========
Outputs                        Bound     Worst path      Arrival      Slack
=============================  ========  ==============  ===========  =========
``req_ready``, ``tex_valid``   1313 ps   port 2          668.2 ps     +269.8 ps
                                         synchronizer
``m_axi_arvalid``,             1408 ps   port 1          607.9 ps     +330.1 ps
``m_axi_rready``                         release
``s_axil_*`` handshakes        1878 ps   lite            631.2 ps     +306.8 ps
                                         synchronizer
=============================  ========  ==============  ===========  =========

Sign-off's path report shows the clear arc, for example::

   0.0651    0.3013 ^ u_clk_rst.g_port[2].u_port_sync.second_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
   ...
   0.2698   slack (MET)

The AXI4 group's worst path was read with the router's timer on the same
netlist, parasitics and constraints, which gives the same slack.

Its exceptions check notes that the paths through the disabled arcs are not
timed. The whole top changed against release 1.4.1 as follows.

======================================  ==================  ==================
Figure                                  Release 1.4.1       reset-1
======================================  ==================  ==================
Sign-off setup, SS                      +44.0 ps            +46.5 ps
Sign-off hold, FF                       +7.3 ps             +8.6 ps
Port register skew                      19.4 ps             18.8 ps
Power, TT, workload                     160.2 mW            159.8 mW
Top's own cells, TT                     15.60 mW            15.25 mW
Route trial overflow                    1,443 tracks        1,306 tracks
Route stage, after global route         1,721 tracks        1,712 tracks
Hold buffers (surplus)                  2,417 (144)         1,845 (107)
Placed cells                            36,704              35,895
Exceptions, excepted endpoints          9, 99               10, 133
======================================  ==================  ==================

5. Not timed
============

The clears of ``core_rst_n``, ``row_rst_n`` and ``lite_rst_n`` into the
units' synchronous resets and the slices' reset registers are not timed.
On run signoff-top-11's parasitics the router's timer read those of
``core_rst_n`` and ``lite_rst_n`` at up to 1,040.1 ps for the core units
(443 ends) and 1,216.4 ps for the lite registers (71 ends), within two core
cycles and one lite cycle. Sign-off times the port gate as the later of its two inputs,
where the earlier one closes it, so the figures above are upper bounds.
