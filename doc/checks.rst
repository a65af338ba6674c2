.. ===========================================================================
.. checks.rst  Project checks beside sign-off
.. ===========================================================================

============================
Balistes-TDU project checks
============================

1. Checks
=========

Sign-off measures timing, the electrical limits, the layout and the power
grid. Eight short checks of the project cover what it does not measure: the
scan chains in shift, the outputs after reset from an unknown start, the
share of SLVT cells, the slew of the clock tree, the timing of the top and
its slices as one flat design, and the static drop at the top's own cells,
which stands in where sign-off reduces each slice to one node, the
routed slice's utilization, and the spare cells of each level. Each prints its figure, fails on a miss
and fails when it cannot run, so a missing input, tool or result line is
never taken for a pass.

The checks are listed below. Each is a make target of its own, and
``checks`` runs them all.

======================  ==============================  ===========================================
Target                  Reads                           Pass rule
======================  ==============================  ===========================================
``check-scan``          latest stitched layout of each  every chain shifts the pattern from
                        level, final databases of       ``scan_in[c]`` to ``scan_out[c]`` with no
                        stepping B0                     mismatch, every scan flip-flop is on
                                                        exactly one chain, and no rising clock edge
                                                        comes less than 7129 ps after a change of
                                                        ``scan_en``
``check-xprop``         RTL, and the synthesized        no control output is unknown in any cycle
                        netlists of both levels         after its reset ends, and every handshake
                                                        output is 0 while its reset is low
``check-vt``            DEF of the latest stage of      SLVT at most 32% of the logic cells of
                        each level                      each level and of the whole design
``check-clock-slew``    final routed database of each   no clock tree pin over the clock-path slew
                        level, constraints of each      limit of the constraints, at SS and FF in
                        mode                            ``func`` and ``shift``
``check-flat-timing``   netlists and parasitics of the  setup slack at SS and hold slack at SS
                        sign-off runs of both levels,   and FF of at least +3 ps, in ``func`` and
                        constraints of each mode        ``shift``, with every net annotated, FF
                                                        hold into the slices within 5 ps of the
                                                        top's sign-off, every port delay as in
                                                        the top's sign-off, and the same +3 ps
                                                        with the coupling bound
``check-ir-cells``      node voltages of the top's      worst static drop at the top's own cells,
                        sign-off drop run               slices left out, at most the top's 2.5%
                                                        share on VDD and on VSS
``check-utilization``   routed slice DEF                cells, taps and macros at least 52% of the
                                                        slice core
``check-spares``        final DEFs of the A0 slice,     the expected count of spares in each
                        the B0 slice and the top        region, every spare input on a tie or, once
                                                        used, on logic that the spare's output
                                                        drives onward, no tie driving anything
                                                        but spare inputs, every spare flop on a
                                                        clock, and every other cell on a tie
                                                        (the A0 logic that B0 ties off) with no
                                                        input on logic and an output that drives
                                                        nothing
======================  ==============================  ===========================================

The latest stage is the highest-numbered layout database from scan
stitching on (stage 5 of the slice, stage 4 of the top). Single-digit stage
numbers are assumed. The targets ``check-scan-slice``, ``check-vt-slice``,
``check-clock-slew-slice`` and ``check-flat-timing-slice`` run the slice
alone, and ``checks-slice`` runs the slice checks other than flat timing
with ``check-xprop`` and ``check-scan-enable-pace``.

Stepping B0 is shifted by ``check-scan-b0``, which ``check-scan`` includes.
``check-scan-slice-b0`` reads the B0 slice's final database, and
``check-scan-top-b0`` reads the B0 top's copy of the A0 top's final
database with the B0 slice netlist in every slice instance. Both fail when
a B0 database is missing and cannot be built.

2. Scan shift
=============

2.1 Chain trace
---------------

The layout database is written out as a Verilog netlist by the router. The
trace starts at every bit of ``scan_in`` and follows the net through
buffers, inverters and assigns to the next scan input (``SI``) of a
flip-flop. The flip-flop's ``QN`` continues the chain. A chain must end on
the ``scan_out`` bit of its own index. A net that reaches two scan inputs,
none, or a flip-flop already passed fails the trace.

Every stage inverts, because the kit's scan flip-flop has only ``QN``, and
repair can add inverters to a chain. The trace counts both, and the parity
of the count gives the chain's polarity. At the top every slice instance is
replaced by the slice's own chains, read from the slice trace, so the 36
chains are traced end to end.

2.2 Shift simulation
--------------------

The netlist is simulated in four states with the kit's cell models and the
SRAM models. The kit models RVT cells alone, so copies renamed for LVT, SLVT
and SRAM cells are made in the build folder. Every register gets a
clock-to-output delay of 20 ps from a delay file, and all else is zero
delay. Without that delay a gated or buffered clock reaches its register a
few zero-time steps after the data of an ungated neighbour has changed, and
the simulation shifts two stages in one edge. Timing of the shift itself is
left to sign-off.

The simulation runs in mode ``shift``: ``scan_en`` and ``test_mode`` at 1,
the clock at 10 ns and ``cfg_clk_en`` at 0, so the lite registers shift only
through their clock gate's test enable. Every functional input, the resets
included, is held unknown. The top runs with the slice netlist in place of
every slice, so chains 0 to 31 pass through the slices' own flip-flops.

Each chain receives its own pattern, longer than the longest chain by 256
bits: a one and then a zero walking through a window of 16 bits, at an
offset given by the chain number, followed by random bits. Bit ``k`` enters
at rising edge ``k`` and must appear at ``scan_out[c]`` after rising edge
``k + L - 1`` for a chain of ``L`` flip-flops, inverted where the parity is
odd. Every bit of the pattern is compared.

2.3 Results
-----------

The chains of both steppings are listed below, from the final databases
of run clock-top-1 (the B0 top is a copy of the A0 top's), on three
threads. The top's own chains are ordered by clock leaf there, so their
first and last flip-flops differ from the stitch by location, and their
lengths are the same. The run times are those of the first runs of each
target, on the release 1.1 layouts (A0 with three threads, B0 with two).

=========  ========================  ====================  ======  ==========
Level      Chains                    Flip-flops            Result  Run time
=========  ========================  ====================  ======  ==========
Slice      1,702, 1,703, 1,702,      6,810                 pass    75 s
           1,703
Top        32 slice chains, each     62,226 (8 x 6,810 in  pass    21 min
           one flip-flop longer,     the slices, 7,746 in
           1,928, 1,929, 1,928,      the top)
           1,929
B0 slice   as the A0 slice           6,810                 pass    63 s
B0 top     as the A0 top             62,226                pass    20 min
=========  ========================  ====================  ======  ==========

The ECO adds no flip-flop and leaves the chain order as it was, so the B0
trace gives the same first and last flip-flop and the same inversion count
on every chain as A0.

2.4 Scan enable pace
--------------------

The flow's constraints time ``scan_en`` against ``core_clk`` with a
multicycle of eight cycles after the 375 ps input delay of the scan ports
(Balistes-TDU timing constraints, section 5). That holds only where no
rising edge of ``clk`` comes less than 8 x 938 - 375 = 7129 ps after a
change of ``scan_en``. Shift mode gives 10000 - 2500 = 7500 ps. A checker in
the top's shift simulation records every change of ``scan_en`` between 0
and 1 and raises an error at a rising edge that comes sooner. The first
known value is the start state, and an unknown value while the clock runs
is an error as well. The checker prints the number of changes and the
shortest gap.

The shift simulation holds ``scan_en`` at 1 from the start, so it has no
change to check and says so. The target ``check-scan-enable-pace`` runs the
checker alone, once at scan pace, which must pass, and once with the clock
at core pace around each change, which must fail with the checker's error.
Both runs and two runs by hand at the limit are listed below, with the
time of each change after the rising edge before it.

=============  ===========  =======  =================  ==========================
Period (ps)    Change (ps)  Changes  Shortest gap (ps)  Result
=============  ===========  =======  =================  ==========================
10,000         2,500        6        7,500              pass
10,000         2,871        6        7,129              pass (by hand)
10,000         2,872        6        7,128              fails, 6 errors (by hand)
938            375          6        563                fails, 6 errors, as required
=============  ===========  =======  =================  ==========================

3. Four-state reset run
=======================

3.1 Sequence
------------

The top runs in four states from a start in which every register, SRAM word
and input is unknown. ``test_mode`` and ``scan_en`` are held at 0, as mode
``func`` requires. After three cycles the testbench drops every valid and
ready of the system side, starts ``cfg_clk_en`` on every second cycle and
asserts ``rst_n`` and ``cfg_rst_n``, each at its own random time within 12
cycles. Each reset is held for exactly its minimum length (Balistes-TDU
interface specification, section 2.2). Payloads stay unknown whenever their
valid is low.

After both resets the testbench waits for ``req_ready`` on every lane,
enables descriptor 0 over AXI4-Lite, reads the ``ID`` register, sends one
request on each lane, answers the four reads and sends the same four
requests again as hits. The design's own assertions are switched off until
both resets have ended, because they do not describe the unknown start.

The run is made on the RTL of the top and slices, and on the synthesized
top with the synthesized slice. Four seeds are run on each.

3.2 Pass rule
-------------

The control outputs are ``req_ready``, ``tex_valid``, ``tex_error``,
``m_axi_arvalid``, ``m_axi_rready``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_bvalid``, ``s_axil_arready`` and ``s_axil_rvalid``. They are sampled
300 ps after every rising edge and at every falling edge, and once 1 ps after
each reset is asserted. The run fails where:

* a handshake output of a domain is not 0 while the domain's reset port is
  low,
* a control output of a domain is X or Z after the domain's reset port has
  risen,
* ``req_ready`` has not risen 400 cycles after the resets, or the eight
  requests are not answered without error,
* the design's assertions fail after the resets.

3.3 Results
-----------

Every seed fails on both the RTL and the netlists, on one output, as the
table below shows. The other nine outputs are known in every sample, and the
handshakes are 0 throughout both resets.

=============  ==========================================  ====================
Output         Finding                                     Seeds
=============  ==========================================  ====================
``tex_error``  unknown on every lane from the release of   1 to 4, RTL and
               ``rst_n`` until the lane's first response   netlists
=============  ==========================================  ====================

The output register of each texel lane in the response crossbar loads only
when the lane sends, and has no reset. With a synchronous reset of that
register to 0, and its clock gate enabled during reset, every seed passes on
the RTL and on the RTL top with the synthesized slice. ``req_ready`` rises
148 to 155 cycles after the later reset ends.

4. SLVT share
=============

Cells are counted by the suffix of the kit's cell names (``_R``, ``_L``,
``_SL``, ``_SRAM``) in the DEF of each level. Tap, filler and decap cells
carry no logic and are left out. SRAMs and slice instances are not cells of
their level. For the whole design each slice instance of the top counts
with the cells of the slice. A name with the kit's prefix and another suffix
fails the check.

The shares of the layouts of run clock-top-1 are listed below.

=========================  ========  ========  ======  =======
Level                      Cells     SLVT      Share   Result
=========================  ========  ========  ======  =======
Slice, routed              25,641    498       1.9%    pass
Top, routed                38,301    3,753     9.8%    pass
Whole design               243,429   7,737     3.2%    pass
=========================  ========  ========  ======  =======

5. Clock tree slew
==================

The check looks for ``set_max_transition -clock_path`` in every file under
``constraints/``, comments aside. Where no such line exists it reports that
no measurement is required and passes. The current constraints set no such
limit.

Where a limit is written, the routed database of each level is read once for
every corner (SS, FF) and mode (``func``, ``shift``). The limits are taken
from the mode's own constraints while they are read, so a mode that reads
none of them fails. Parasitics are extracted from the routed wires. A
database without wires is timed on placement estimates, and the check says
so. Clocks are propagated. Every pin of every clock net (buffer, inverter,
clock gate and multiplexer pins and the register and SRAM clock pins) and
every clock source is measured, and its largest slew is compared with the
smallest limit of its clocks. The pins over the limit are written to a
report, worst first.

6. Flat timing
==============

6.1 Method
----------

The top's sign-off times each slice by its Liberty view, so it sees no path
inside a slice, and a view can differ from the routed slice at its pins.
The flat run links the top's netlist with the slice's netlist, so all eight
copies are timed cell by cell. Both netlists and their parasitics are those
that the sign-off runs of the two levels wrote out. The top's SPEF is read
for the top level, and the slice's SPEF of the same corner is read into
each copy by instance path. No LEF is read, so every cell links from its
Liberty view alone.

The constraints are the top's sign-off constraints of each mode. Clocks are
propagated, and the port budgets count from the reference register that the
top's sign-off chose (section 6.3). The top's functional constraints enable
the timer's preset and clear arcs for the reset-to-handshake bounds. The
slice's own constraints leave them out, so the run disables the clear arcs
of the slice's reset registers in every copy (one a copy) and prints how
many. Timed through that arc, the release of the row reset reached the
slices' logic as a data path and read -322.7 ps. Each mode and corner runs in its own
session of the router. SS is judged on setup and hold, and FF on hold. The SRAMs are
timed on their typical view with the derate of the constraints, so every
figure through them is an estimate.

Beside the whole design's worst and total negative slack, each session
prints the top's own slack from its sign-off report, and for each copy the
worst slack of the paths inside it, entering it and leaving it. At FF in
``func`` it also compares the worst hold slack of the paths entering the
slices with the worst hold slack at the slice pins in the top's sign-off
(design review, finding m6). Removal checks are left out of that
comparison on both sides.

6.2 Pass rule
-------------

A session fails where:

* a netlist or the constraints are missing, which stops it,
* a SPEF is missing, or names another design in its header,
* a cell links to neither a timing view nor a module, unless it is a
  physical cell without pins,
* one of ``u_slice_0`` to ``u_slice_7`` is missing or is no linked copy of
  ``tdu_slice``, or the top holds a copy that is not listed,
* a driver with a load has no parasitics or has them only in part, counted
  in the top level and in each copy,
* a register clock pin receives no clock,
* the setup or hold slack is under the bar of +3 ps (``FLAT_SLACK_BAR``),
* the top's sign-off report is missing or lacks the slack of the mode and
  corner,
* the hold into the slices differs from the top's sign-off by more than
  5 ps, or either figure is missing,
* the sign-off's timing facts or constraints of the mode and corner are
  missing or cut off, a clock of the port delays has no reference row, or
  any port delay differs from the sign-off's in value, clock or reference
  register,
* the coupling bound cannot be made, a net does not carry exactly the
  capacitance that the bound added, or a slack is under the bar with the
  bound.

The flat check's timer takes two inputs of one gate that a single net
drives as switching together, and sign-off's timer takes them one at a
time. On the OA332 of ``u_resp_xbar`` whose A2 and A3 are both driven by
``g_input[3].held_entry[106]``, the arc to Y read 11.2 ps against 19.4 ps,
so the flat check read +1.0 ps of hold where sign-off read +9.4 ps on the
same path (run power-1). The check keeps the earlier reading.

Every miss is printed, and the figures are printed as far as the session
can time the design. A net that crosses into a slice is annotated by both
SPEF files, and the two parts join at the slice pin. This was tried on a
small netlist of two levels with SPEF files written by hand. With every
file read, all drivers were annotated in full. With the file of one copy
left out, that copy's drivers were counted as unannotated and the top's
driver as annotated in part. Without the top's file the router lists
drivers annotated in part only at the copy read last, so the count in part
is complete only once the top's SPEF is read.

6.3 Port reference
------------------

Every port budget counts from the clock arrival at one register of the top,
which the constraints pick as the register nearest the mean arrival of the
top's registers. The top's sign-off times each slice as a macro and leaves
it out of that mean. A flat run would count the slices' registers as well,
and would then pick another register, so a port path was held to another
reference than in sign-off. A budget is agreed with the neighbouring block,
so both runs must count it from the same register.

The script therefore answers the constraints' query for the registers of a
clock with the one register that the top's sign-off chose. It reads this
from the ``reference`` rows of the sign-off's timing facts of the same mode
and corner (``timing/MODE/CORNER/sta.tsv`` in the sign-off's folder). The
constraints themselves are not changed, and every budget keeps its value.
After reading them, the script writes the constraints out and compares
every input and output delay with the constraints as the sign-off read them
(``effective.sdc`` in the same folder), by port, clock, edge and value, and
by reference register. It prints the clock latency at each reference in
both runs, and the mean of the sign-off's own registers.

6.4 Coupling bound
------------------

The top routes over the slices on M6 and M7, and the slices route signals
and the clock on M5 under them. Neither level's extraction sees the other
level's wires, so the capacitance between the top's M6 and the slice's M5
is missing at both. The script bounds it and times the design again with
the bound added.

Each net gets the capacitance per length of the extraction rules that the
flow uses, taken from the tables below at the spacing where the wire's
capacitance to the plane is largest.

=======================================  ============  ===========
Net and length                           Rules table   fF per um
=======================================  ============  ===========
Top M6 wire, length over a slice         M6 over M5    0.0733
Slice M5 wire, whole length              M5 under M6   0.0676
=======================================  ============  ===========

The bound rests on these assumptions:

* The other layer is taken as full metal under or over every length. The
  whole table value is added, although the extraction already holds part
  of that capacitance to the substrate and to the neighbours.
* The added capacitance goes to ground (Miller factor 1), at SS for setup
  and hold and at FF for hold. Opposite switching of a crossing wire is not
  covered.
* The top's wires count only where they lie inside a slice outline, and
  the slice's wires count in every copy.
* Every wire on these layers has the least width of the tables. A wider
  wire fails the check, because the table would understate it.

The capacitance is added to copies of the SPEF files, spread over each
net's nodes in proportion to the capacitance that they carry, and the
copies are read over the first ones. The most loaded net of each level is
measured before and after, and must gain exactly the capacitance of its
bound. The session prints the whole design's slack and the slack of each
copy again, and lists every endpoint that is negative with the bound, with
its slack without it.

6.5 Results
-----------

The check was run on the sign-off runs of both levels at the outlines of
129.600 x 88.020 um for the slice and 279.072 x 390.960 um for the top
(runs signoff-a0-3 and signoff-top-7). Every one of the 2,192 port delays
matched the top's sign-off in value and reference register, and each
reference's clock latency came within 0.1 ps of the sign-off's. The worst
slack without and with the coupling bound is given in the table below.

======  ======  =====  =============  ==========  =================
Mode    Corner  Check  Sign-off (ps)  Flat (ps)   Flat, bound (ps)
======  ======  =====  =============  ==========  =================
func    SS      setup  36.3           34.0        9.3
func    SS      hold   22.9           23.2        25.1
func    FF      hold   7.1            7.1         6.3
shift   SS      setup  4,568.0        4,503.8     4,490.4
shift   SS      hold   16.0           16.2        18.7
shift   FF      hold   7.1            7.1         6.3
======  ======  =====  =============  ==========  =================

The bound adds 5.17 pF on 3,832 top nets (70.6 mm of M6 over the slices)
and 2.09 pF on 3,622 nets of each slice (30.9 mm of M5). No endpoint is
negative with it. Inside the slices hold stays at 7.6 ps at FF with the
bound (8.3 ps without). Release 1.1 (run signoff-top-6) read +2.2 ps of
setup at SS and +1.3 ps of hold at FF with the bound.

The top's final stage reads the same bound on its own extraction and
repairs setup under it by threshold swaps alone, the reset flops' faster
twins included. Before those swaps the check gave -11.3 ps on nine
endpoints at SS (run route-top-4). With the swaps but the reset flops
left at RVT, ``m_axi_arvalid`` read -4.6 ps, on a path from the reset
synchronizer of read port 1 across the slices on M6 (run signoff-top-5).
Its synchronizer's second stage at LVT takes it to +20.2 ps (run
signoff-top-6). Since run power-2 the stage also moves cells whose worst
path keeps 70 ps under the bound to slower flavors. On that layout the
check read +27.4 ps of setup at SS (+24.8 ps with the bound) and +7.2 ps
of hold at FF (+6.7 ps with it), where sign-off read +44.0 and +7.3 ps.
On the new placement of run reset-1 the stage left the flop at RVT, and
``m_axi_arvalid`` read +21.7 ps (-0.1 ps with the bound). With the core
port groups' synchronizer outputs and release registers at SLVT the check
read +46.3 ps of setup at SS (+42.3 ps with the bound) and +7.9 ps of hold
at FF (+4.7 ps with it, in mode shift), where sign-off read +46.5 and
+8.6 ps (run signoff-top-11).

The target ``check-flat-timing-slice`` runs the script on the routed slice
alone, as one level with no copies, and gives the slice's own sign-off
figures again (hold 8.3 ps at FF in both modes, with the same reference
register).

7. Failures on bad inputs
=========================

Every check was run once on an input made bad on purpose, and failed as the
table below shows.

==================  ==========================================  ==========================================
Check               Bad input                                   Failure
==================  ==========================================  ==========================================
Scan trace          slice netlist with one flip-flop's ``SI``   ``FAIL scan chains: chain 1 forks at net
                    taken from another flip-flop's ``QN``       _0537_ after 38 flops``
Scan shift          slice netlist with one flip-flop's ``SE``   chain 3: 1,074 mismatches, 185 unknown,
                    tied to 0                                   ``FAIL scan shift: 1 of 4 chains failed``
Scan trace, B0      B0 slice netlist with the ``SI`` nets of    ``FAIL scan chains: chain 0 from
                    the last flip-flops of chains 0 and 1       scan_in[0] ends on scan_out[1]``
                    swapped
Scan shift, B0      the same netlist, simulated by hand with    chain 0: 994 mismatches, 1 unknown,
                    the chain lengths of the good trace         chain 1: 994 mismatches, ``FAIL scan
                                                                shift: 2 of 4 chains failed``
Four-state run      RTL top with ``m_axi_rready`` not gated by  ``core reset assertion: core handshakes
                    the memory port's reset                     000000000001 in reset``
Four-state run      current RTL                                 ``tex_error is xxxx``, section 3.3
SLVT share          routed slice DEF with every AO, OA, AND     ``SLVT 35.9% (limit 32%)``,
                    and OR cell renamed to SLVT                 ``FAIL vt: SLVT share over 32% in slice``
SLVT share          DEF whose component count is wrong          ``FAIL vt: ... declares 5 components and
                                                                lists 210844``
Clock tree slew     constraints with a 60 ps limit on           ``FAIL clock slew SS func: 40 clock tree
                    ``core_clk``, slice after tree building     pins over the limit``, worst 71.5 ps
Clock tree slew     the same limit in mode ``shift``, which     ``FAIL clock slew SS shift: the limits are
                    reads it for no clock                       written, but mode shift reads none of them``
Scan enable pace    checker with a multicycle of one cycle in   ``FAIL scan_en pace: a core-pace clock
                    place of eight                              around the changes passed``
Flat timing         slice SPEF given for the top level          ``FAIL flat timing tdu_top func FF: ...
                                                                describes design "tdu_slice", not
                                                                tdu_top``
Flat timing         slice netlist path that names no file       ``FAIL flat timing tdu_top func FF: no
                                                                file ...``
Flat timing         slice SPEF cut to 12,000 of its 25,427      ``tdu_slice has 13427 loaded drivers
                    nets                                        without full parasitics``, hold -5.7 ps
Flat timing         slice netlist with one buffer renamed to a  ``8 cells have no timing view and no
                    cell of no library                          module, first u_slice_0/_4256_
                                                                (BUFx2_ASAP7_75t_Q)``
Flat timing         slice netlist whose module is renamed       ``8 cells have no timing view and no
                                                                module, first u_slice_0 (tdu_slice)``
Flat timing         ``u_slice_7`` left off the list of copies   ``copies of tdu_slice that are not timed
                                                                with their parasitics: u_slice_7``
Flat timing         placed top without SPEF or sign-off         ``no file .../FF.spef, so the nets of the
                                                                tdu_top level are timed without wires``,
                                                                and a miss for each sign-off file
Flat timing         top sign-off report and path list written   ``hold into tdu_slice differs from the
                    by hand with -180 ps of hold at a slice     sign-off of tdu_top by 14.3 ps``
                    pin
Flat timing         top's sign-off facts in ``shift`` at FF     ``2196 port delays differ from the
                    naming ``u_cfg_regs.ar_ready`` as the       sign-off of tdu_top``
                    reference register of ``scan_clk``
Flat timing         slice's sign-off facts without the          ``no reference row in .../sta.tsv, so the
                    ``reference`` row, and with no facts of     port references are unchecked``, ``no
                    ``shift`` at FF                             timing facts of the sign-off ...``
Flat timing         coupling bound writing twice the            ``net clknet_tap_1 took 23.797 fF of the
                    capacitance of its net list into the SPEF   11.8984 fF of its bound``, setup -15.1 ps
                    copies                                      with the bound
Flat timing         run power-1's layouts with the bar raised   ``2321 endpoints short of the 10.0 ps
                    to 10 ps (``FLAT_SLACK_BAR=10``)            bar``, ``FAIL flat timing tdu_top func
                                                                FF: 2 misses``
Spare report        DEF with one spare input on no net          ``FAIL spares: floating input
                    (``tests/cases/spares_floating.def``)       spare_alpha_nand2_1/B``
Spare report        spare read while every input is tied        ``FAIL spares: spare_alpha_aoi22_1 drives
                                                                _101_/A while every input is still on a
                                                                tie``
Spare report        spare with inputs on logic and its          ``FAIL spares: spare_alpha_aoi22_1 has
                    output read by nothing                      inputs on logic nets ... drives nothing``
Spare report        DEF line that cannot be read                ``FAIL spares: ... line 14: cannot read
                                                                COMPONENTS``
Power report        activity file missing                       ``FAIL power report: cannot read
                    (``tests/cases/power_*``)                   tests/cases/power_absent.tcl``
Power report        instance table missing                      ``FAIL power report: cannot read
                                                                tests/cases/power_absent.tsv``
Power report        unit pattern that matches no cell           ``FAIL power report: unit ghost:
                                                                pattern u_ghost.* matches no cell``
Power report        sign-off total 5% over the rows             ``FAIL power report: rows sum to 3.591
                                                                mW, 5.0% off the reference 3.780 mW,
                                                                more than 1.0%``
==================  ==========================================  ==========================================

The comparison of section 6.1 was first tried on a sign-off report of the
top written by hand. With -191.5 ps at the slice pin it printed a
difference of 2.8 ps and passed that part.

With an 80 ps limit on ``core_clk`` and ``scan_clk`` the same slice passed at
both corners and in both modes, on placement estimates and, after routing,
on extracted wires (worst 65.4 ps at SS).

8. Continuous integration
=========================

``check-spare-report`` runs the spare report on the good and bad cases of
``tests/cases`` and passes only when each bad case fails with its own line.
``check-power-report`` does the same for the power report, whose rows must
add up to sign-off's power figure within 1%.
It runs in continuous integration.

The slice checks need only the placed slice and the synthesized netlists,
which the flow builds in continuous integration. ``checks-slice`` takes
about a minute on three threads. The top's scan shift and SLVT share need
the top's layout, and the full scan shift of the top takes about 21 minutes,
so both run with ``make signoff``. The B0 scan shift needs the B0 layouts
and runs there as well. Flat timing needs the sign-off runs of both levels
and runs with ``make signoff`` after them. The scan enable checker's own
runs take under a second and run in continuous integration with the slice
checks.

9. Static drop at the top's cells
=================================

Sign-off's static drop run of the top sets the power of each slice on the
slice's instance, and the analysis then draws that whole current from one
node in the slice's middle. The top's worst drop therefore sits exactly at
the slice centres (run signoff-top-1: 21.9 mV on VDD at (76.0, 145.1) um,
the middle of ``u_slice_4``), where no wire of the slice carries it. The
check reads the same run's voltage at every node, leaves out the slices'
nodes and judges the top's own cells against the top's 2.5% share. Those
cells stand on the same grid as the slices' M6 straps and still see the
slices' single-node currents, so their figure is an upper bound for the
top's part of the drop. The slices' own drop is judged by their sign-off
(0.275%).

The results of run signoff-top-1 are given in the table below.

=======  ===================  ==============================  ======
Net      Top's worst cell     Slice nodes (left out)          Limit
=======  ===================  ==============================  ======
VDD      2.305% (16.14 mV)    3.122% (21.86 mV)               2.5%
VSS      2.254% (15.78 mV)    2.878% (20.14 mV)               2.5%
=======  ===================  ==============================  ======

The check fails at a limit of 2.0% and on a missing voltage file, and with
the slices left in it gives sign-off's own figures.

