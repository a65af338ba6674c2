.. ===========================================================================
.. constraints.rst  Clocks, modes, port budgets and exceptions
.. ===========================================================================

===================================
Balistes-TDU timing constraints
===================================

1. Clocks
=========

Both levels are timed from one clock port, ``clk``. In functional mode it
carries ``core_clk``, and the top derives ``lite_clk`` from it through the
AXI4-Lite clock gate. In scan shift the same port carries ``scan_clk``.

The clocks are given in the table below. Times are in ps, as in the kit's
Liberty.

============  ====================================  ======  ========  =====  =====  =====
Clock         Source                                Period  Waveform  Level  Setup  Hold
                                                                             unc.   unc.
============  ====================================  ======  ========  =====  =====  =====
``core_clk``  port ``clk``                          938     0, 469    both   30     10
``lite_clk``  ``u_clk_rst.u_lite_gate.u_icg/GCLK``  1876    0, 469    top    30     10
``scan_clk``  port ``clk``                          10000   0, 5000   both   30     10
============  ====================================  ======  ========  =====  =====  =====

``lite_clk`` is a generated clock with edges 1, 2 and 5 of ``clk``, because
``cfg_clk_en`` is high in every second core cycle. It is defined on the
gate's output pin, so that the tree builder finds its sinks behind the gate.
Core and lite registers are timed as one synchronous pair, which gives every
path between the two domains one core period.

Every cell and net delay carries a derate of 5% early and late. The SRAMs
(``fakeram7_256x32``, ``fakeram7_64x21``) have a typical view only, so their
arcs carry 10%, and their setup and hold times grow by 10% as well.

2. Modes
========

Each level has two sign-off modes and one set of constraints for the flow,
as the table below shows. The top's ``test_mode`` bypasses the reset
synchronizers. The slice has no ``test_mode`` port.

=========  ============================  =============  ===========  ======================
Mode       Top and slice files           ``test_mode``  ``scan_en``  Clocks
=========  ============================  =============  ===========  ======================
``func``   ``tdu_top.func.sdc``,         0              0            ``core_clk``,
           ``tdu_slice.func.sdc``                                    ``lite_clk`` (top)
``shift``  ``tdu_top.shift.sdc``,        1              1            ``scan_clk``
           ``tdu_slice.shift.sdc``
flow       ``tdu_top.flow.sdc``,         free           free         ``core_clk``,
           ``tdu_slice.flow.sdc``                                    ``lite_clk`` (top)
=========  ============================  =============  ===========  ======================

The flow's constraints are the functional ones without case analysis. With
``scan_en`` free the stitched scan paths are timed on ``core_clk``, so
placement and the clock tree repair their hold. The enable itself changes
only at the pace of the scan clock, so its own setup check spans eight core
cycles (section 5) and does not hold up the repair of functional paths. With
``test_mode`` free the resets also reach the reset pipelines and the
handshake gates through the synchronizer bypass, as in shift mode. The flow
therefore gives ``rst_n``, ``cfg_rst_n`` and ``test_mode`` minimum input
delays of 0 against ``core_clk``, so that hold is repaired on those paths,
and bounds their setup as in section 5. They take no maximum input delay,
because one on the reference register would add its clock arrival (about
500 ps) to every bound, which counts from the pin as in functional mode. The
sign-off modes hold the test ports by case analysis.

The top's synthesis reads ``tdu_top.synth.sdc``, the functional constraints
without the clear arcs of the reset registers (section 5). The handshake
bounds that need those arcs are closed in layout, and the two pipeline
registers whose arcs the functional constraints disable take their names
only once they are mapped.

The slice's timing views are written from ``tdu_slice.views.sdc``, which
holds the functional constraints without the input drivers, one corner in
each session. A view written with a driver counts it into every arc, and the
top would count it a second time.

Each mode file sources the clock files, the drivers and loads, the derates
and one file for each interface from ``constraints/top``,
``constraints/slice`` and ``constraints/common``. Port delays count from
the mean clock arrival at the registers of the level, as the procedure
``at_mean_arrival`` of the sign-off command gives it. Before the clock tree
that is the clock itself, and
after it a reference pin near the mean, so the budgets below hold at every
stage of the flow. The layout sources the flow's file again once the tree
is built.

3. Top port budgets
===================

The top budgets in functional mode are listed below. They are the
specification's, and every input and output has a minimum delay of 0. Every
input, the clock included, is driven by ``BUFx4_ASAP7_75t_R``.

=====================  ==========================================  ============  =======  =======  ====
Interface              Ports                                       Clock         Input    Output   Load
                                                                                 (max)    (max)    (fF)
=====================  ==========================================  ============  =======  =======  ====
Request lanes          ``req_*``                                   ``core_clk``  375      375      4
Texel lanes            ``tex_*``                                   ``core_clk``           375      4
AXI4 read master       ``m_axi_*``                                 ``core_clk``  470      470      8
AXI4-Lite slave        ``s_axil_*``                                ``lite_clk``  940      940      8
Clock enable, test     ``cfg_clk_en``, ``test_mode``               ``core_clk``  375
Resets                 ``rst_n``, ``cfg_rst_n``                    none
Scan                   ``scan_en``, ``scan_in*``, ``scan_out*``    ``core_clk``  375      375      8
=====================  ==========================================  ============  =======  =======  ====

The resets are bounded as section 5 gives. In mode ``shift`` every port but
``clk`` has 2500 ps against ``scan_clk``, in and out, and every output a
load of 8 fF.

4. Slice port budgets
=====================

4.1 Derivation
--------------

Every slice port is registered inside the slice, so a link between the top
and a slice is one register-to-register path with a wire in the middle. The
wire is the top's share. The slices stand in two columns of four with a row
channel of at most 10 um above each row, and the top's registers for the
links stand in the west and east strips. A request or a miss therefore
crosses up to about 260 um of channel, and the fill bus, which drops to the
second row of a pair over the east column, about 350 um.

At the slow corner with the 5% derate, a ``DFFHQNx2`` takes about 77 ps from
clock to output, and 260 um of M4 with three ``BUFx6f`` repeaters takes
about 185 ps. At 350 um the wire takes about 250 ps. With 30 ps for the skew
between the top's registers and the slice's mean arrival, the longest
outside path comes to about 360 ps. Each slice input and output is given
400 ps outside the slice, which leaves the slice 938 - 30 - 400 = 508 ps
for its own clock-to-output or setup and up to one level of logic and about
100 um of wire to its port register.

The minimum delays are 0, so hold at the port registers is met inside the
slice alone. Its inputs are driven by ``BUFx4_ASAP7_75t_R`` and its outputs
see 8 fF, a top repeater at the end of a short stub.

4.2 Budgets
-----------

The slice budgets in functional mode are listed below. In mode ``shift``
every port but ``clk`` has 2500 ps against ``scan_clk``.

=============  =================================================  =======  =======
Interface      Ports                                              Input    Output
                                                                  (max)    (max)
=============  =================================================  =======  =======
Requests       ``req_*`` in, ``req_credit`` out                   400      400
Misses         ``miss_*`` out, ``miss_credit`` in                 400      400
Fills          ``fill_*`` in, ``fill_credit`` out                 400      400
Responses      ``resp_*`` out, ``resp_credit`` in                 400      400
Control        ``rst_n``, ``inval_start`` in, ``idle`` out        400      400
Scan           ``scan_en``, ``scan_in*`` in, ``scan_out*`` out    400      400
=============  =================================================  =======  =======

The slice's ``rst_n`` comes from the last stage of the top's reset pipeline
and is an ordinary synchronous input here.

5. Exceptions
=============

Every exception is listed below with its reason, which also stands in a
comment above it. There is no multicycle path and no false path between
registers.

=====================================  ===========  =================================================
Exception                              Modes        Reason
=====================================  ===========  =================================================
``set_case_analysis`` on               func, shift  Functional mode holds both at 0, shift mode at 1
``test_mode`` and ``scan_en``
``lite_clk`` on an inner pin           func, flow   The gate's output is the clock's real source
``set_max_delay 938``                  func, flow   Both resets are asserted without regard to any
``-ignore_clock_latency`` from                      clock and are released through a synchronizer of
``rst_n`` and ``cfg_rst_n``                         their own clock. Recovery and removal at the
                                                    first stages are not timed, and the wire to the
                                                    synchronizers is bounded to one core cycle
``set_false_path -hold`` from          func         As above
``rst_n`` and ``cfg_rst_n``
``set_max_delay`` of the output        func, flow   The asynchronous clear of each port group's
delay plus 938 from ``rst_n`` and                   synchronizer and release register closes the
``cfg_rst_n`` to the handshake                      handshake outputs at no particular clock edge.
outputs of their domain                             The bound is derived below
Preset and clear arcs enabled          func, flow   The timer leaves them out by default, and with
(``sta_preset_clear_arcs_enabled``                  ``test_mode`` at 0 the clear is the only path
set to 1)                                           that closes a port
``set_disable_timing`` of the clear    func, flow   These clears reach the units' synchronous
arcs of ``core_rst_n`` and                          resets, which sample them on a clock edge within
``lite_rst_n``                                      the reset's minimum length, and close no port
                                                    that the synchronizer's clear does not close
                                                    first
``set_max_delay 938`` and the          flow         ``test_mode`` stands still between test sessions
handshake bounds as above, also                     and reaches the same gates as the resets through
from ``test_mode``                                  the synchronizer bypass
``set_multicycle_path`` from           flow         The enable changes only between shift and capture,
``scan_en``, setup 8 and hold 7                     at the pace of the scan clock. The bound is
on ``core_clk``, setup 4 and hold                   derived below
3 on ``lite_clk``, ``-end``
=====================================  ===========  =================================================

The handshake bounds are listed below. Each is the port's output delay plus
one core cycle, so every gate must close its port within 938 ps of the
reset's arrival. Sign-off's functional mode times all three on the clear
path, from the reset pin through the clear-to-output arc of each port
group's synchronizer and release register (the AXI4-Lite group through its
synchronizer only) to the port gate.

=======================================  =============  ==========  =======
Outputs                                  From           Output      Bound
                                                        delay (ps)  (ps)
=======================================  =============  ==========  =======
``req_ready``, ``tex_valid``             ``rst_n``      375         1313
``m_axi_arvalid``, ``m_axi_rready``      ``rst_n``      470         1408
``s_axil_awready``, ``s_axil_wready``,   ``cfg_rst_n``  940         1878
``s_axil_bvalid``, ``s_axil_arready``,
``s_axil_rvalid``
=======================================  =============  ==========  =======

Edges are counted from the first edge of the port's clock after the
assertion. The reset pipeline takes the asserted synchronizer output at
edge 1 and edge 2, and the units behind the port take their reset at edge
3. With the bound above the receiver sees the port low at edge 3 at the
latest, so no transfer completes on an edge at which the logic behind the
port is in reset. A bound of one core cycle that counts the output delay
would leave 468 ps inside the block for the AXI4 outputs and 563 ps for the
lanes, while the placed top needs about 600 ps from ``rst_n`` on the north
edge to the gates on the west and east edges. In mode ``shift`` the resets
bypass the synchronizers and are timed as ordinary inputs against
``scan_clk``.

Both levels' shift constraints hold ``scan_en`` at 1 by case analysis, so
no path from ``scan_en`` is timed in sign-off. Only the layout flow's
multicycle times it, from the 375 ps input delay of functional mode. Eight
core cycles leave it 8 x 938 - 375 - 30 = 7099 ps, less than the
10000 - 2500 - 30 = 7470 ps that a change at the shift port budget has
before the next scan clock edge. The hold multipliers return each hold
check to the launch edge, so hold on the enable is still repaired. The scan
data paths themselves, from ``scan_in``, through the chains and to
``scan_out``, keep their single-cycle checks on ``core_clk``.
