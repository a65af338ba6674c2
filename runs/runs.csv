run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
synth-1,2026-12-23,tdu_slice,synthesis,-133.4,,,,,4848,5e45bd7,first full synthesis; 20188 cells; slack before layout buffering
synth-1,2026-12-23,tdu_top,synthesis,-24.8,,,,,3727,5e45bd7,22445 own cells; slices as black boxes
place-1,2026-12-23,tdu_slice,placement,71.3,0,,,,11759,6923ef1,47.3% utilization; 4 chains of 1702-1703 flops
place-1,2026-12-23,tdu_top,placement,-153.4,-12561,,,,113934,6923ef1,12467 repair buffers; worst paths scan_en and reset gating
groute-1,2026-12-23,tdu_top,global route,,,,65679,,113934,6923ef1,channels up to 121% and east strip 129% of usable tracks
cts-1,2026-12-23,tdu_slice,clock tree,43.6,0,5.3,,,11759,a9826e2,SRAM clock pins on own buffers; slowest clock pin 113.1 to 53.6 ps; hold at FF
route-1,2026-12-23,tdu_slice,sign-off timing,36.9,0,6.2,0,0,11759,a9826e2,electrical failed on 116 ports without a buffer; passes with port buffers; hold at FF
route-2,2026-12-23,tdu_slice,sign-off,43.9,0,8.7,0,0,11759,a9826e2,all layout and timing checks pass; 49.9% routed utilization; bench checks not run (no testbench named)
place-2,2026-12-24,tdu_top,placement,-88.1,-303.4,,,,113934,,second floorplan; scan_out of rows 2-3 and arvalid reset gate
groute-2,2026-12-24,tdu_top,global route,,,,64100,,113934,,channels 114-137%; west strip 116%; east strip 44%
groute-3,2026-12-24,tdu_top,global route,-19.2,,,30158,,113934,,trial RTL copy: two crossbar input entries; channels 101-113%
groute-3,2026-12-24,tdu_top,global route,-17.2,,,30425,,113934,,trial RTL copy: plus fill bus per row pair; channels 99-114%
eco-b0-1,2026-12-24,tdu_slice_b0,ECO patch,,,,,,,54f37a5,cone copy of 204 changed endpoints counts 488 cells; over the 300 limit; not applied
eco-b0-2,2026-12-24,tdu_slice_b0,sign-off,23.7,0,8.3,0,0,11759,54f37a5,71 cells added 24 removed 0 moved 36 swapped; 192 nets rerouted; loop +45.7 ps at SS; bench checks not run
place-3,2026-12-24,tdu_top,placement,47.6,0,,,,113934,,terminal scan flops on 32 slice chains; before -42.4/-126.9 on the same netlist
groute-4,2026-12-24,tdu_top,global route,47.6,0,,75946,,113934,c212472,current RTL with terminal scan flops; channels 113-142%; west strip 115%; east strip 46%
signoff-a0-1,2026-12-24,tdu_slice,sign-off,61.9,0,7.0,0,0,11759,c212472,SIGNOFF PASS; IR 0.275%; utilization 49.8%; power 30.5 mW
signoff-b0-1,2026-12-24,tdu_slice_b0,sign-off,27.5,0,7.0,0,0,11759,c212472,SIGNOFF PASS; 82 cells added 30 removed 0 moved 13 swapped; 222 nets rerouted; loop +46.8 ps at SS (A0 +92.4); IR 0.275%
groute-5,2026-12-24,tdu_top,global route,51.5,0,,1646,,113934,f0ad48d,third floorplan: slice M6 open; fill buffers; lane outputs in the east strip; channels 59-79%
route-3,2026-12-24,tdu_slice,route,32.0,0,28.2,1,0,11759,3f7a83d,signals on M2-M5; M6 supply only; one overflow track at bank 2's corner; 0 violations
groute-6,2026-12-24,tdu_top,global route,41.0,0,,1053,,113934,58739dc,rows and rails 0.108 um short of the slices; channels 60-76%
droute-trial-1,2026-12-24,tdu_top,detailed route trial,,,,,0,113934,58739dc,ideal clock; 0 violations in six iterations after the side gap; 5360 rail shorts before
groute-7,2026-12-24,tdu_top,global route,37.5,0,,2706,,113934,b8dc0c1,port buffers; channels 59-71%; east strip 100%; router overflow at the strip edge beside row 1
signoff-a0-2,2026-12-24,tdu_slice,sign-off,45.5,0,8.9,0,0,11759,3f7a83d,SIGNOFF PASS on M2-M5; IR 0.275%; power 30.6 mW; loop +218.1 ps at SS on sign-off parasitics; figures recorded
route-top-1,2026-12-24,tdu_top,route,14.6,0,38.8,1462,0,113934,e24fbad,"first routed top; 0 violations; 3638 hold buffers; GDS merged with the slices; flow misses of 13-19 ps on fill, scan_in and reset paths"
signoff-b0-2,2026-12-24,tdu_slice_b0,sign-off,24.9,0,9.3,0,0,11759,3f7a83d,SIGNOFF PASS on the M2-M5 A0; ECO 82 added 30 removed 0 moved; 185 nets rerouted; loop +131.0 ps at SS on sign-off parasitics; figures recorded
signoff-top-1,2026-12-24,tdu_top,sign-off,51.2,0,2.7,,32654,113934,e24fbad,SIGNOFF FAIL: timing electrical LVS pass; V6 spacing in rail stacks; IR 3.12% at slice single nodes (cells 2.31%); gatesim seed 2 at time 0; stale pending rows
route-top-2,2026-12-24,tdu_top,route,75.1,0,41.6,1112,0,113934,12a2176,V6 cut pitch 80 nm in the rail stacks; six north edge pins moved; 0 violations
signoff-top-2,2026-12-24,tdu_top,sign-off,10.2,0,6.2,,0,113934,12a2176,SIGNOFF OPEN: 27 checks pass; open gatesim (seed 2 at time 0) and ir (slices as single nodes; cells 2.31%); flat shift FF hold -0.6 ps; figures recorded
hold-top-1,2026-12-24,tdu_top,route (hold buffers),-22.3,-73.7,5.1,1393,0,109106,,8095 hold buffers (2672 tree; 5423 route); 4513 on paths that meet the 6 ps margin without them; 2746 of 2748 on slice outputs from global-route skew; WNS is the flow constraints' scan_in into slice 6
hold-top-2,2026-12-24,tdu_top,route (hold buffers),5.4,0,7.6,918,0,109106,1ef57d5,8722 hold buffers (2428 tree; 6294 route with 5385 on global routes and 909 on extracted wires); 5142 on paths that meet the 6 ps margin without them; all 2969 on slice outputs surplus on the final wires; least buffered path +9.2 ps at FF; layout of route-top-4
route-4,2026-12-24,tdu_slice,route,52.1,0,38.4,0,0,11407,e45aa5c,outline 129.600 x 88.020 um from routed area at RTL freeze; banks raised to a router cell boundary; routability-driven placement; 52.9% routed
signoff-a0-3,2026-12-24,tdu_slice,sign-off,60.3,0,8.3,0,0,11407,e45aa5c,SIGNOFF PASS; utilization 52.9%; power 30.6 mW; figures recorded
eco-b0-3,2026-12-24,tdu_slice_b0,ECO patch,,,,,,11407,dcb2784,82 added 30 removed 0 moved; hold buffers on a scan path kept on the ungated output after the frozen check failed on one register
signoff-b0-3,2026-12-24,tdu_slice_b0,sign-off,24.2,0,8.3,0,0,11407,dcb2784,SIGNOFF PASS; figures recorded
route-top-3,2026-12-24,tdu_top,route,-22.3,-73.7,36.5,1187,0,109106,7c4cafe,outline 279.072 x 390.960 um; M8 and M9 2.0 um at 10.8 um; flow misses on scan_in to slice 6 only; 0 violations
signoff-top-3,2026-12-24,tdu_top,sign-off,27.1,0,7.1,,0,109106,7c4cafe,SIGNOFF FAIL: port skew 50.4 ps against 46.9 ps; IR 2.32% VDD at slice nodes (1.38% at cells); gatesim passes from every start; figures recorded
flat-timing-1,2026-12-24,tdu_top,flat timing,26.0,0,7.1,,,109106,39de703,port references equal the sign-off's; with the coupling bound func FF hold -3.0 ps on three request lane registers
signoff-a0-4,2026-12-24,tdu_slice,sign-off,60.3,0,8.3,0,0,11407,398ab10,clean checkout; SIGNOFF PASS
signoff-b0-4,2026-12-24,tdu_slice_b0,sign-off,24.2,0,8.3,0,0,11407,398ab10,clean checkout; SIGNOFF PASS
signoff-top-4,2026-12-24,tdu_top,sign-off,27.1,0,7.1,,0,109106,a55be4f,clean checkout build; SIGNOFF OPEN on port skew 50.4 ps; IR 2.32%; power 260.4 mW
route-top-4,2026-12-24,tdu_top,route,5.4,0,7.6,918,0,109106,8aad0c0,lane 0 output gate fed beside lane 2's gate from the channel 2 tap; 58 threshold swaps under the coupling bound in the final stage; port registers 462.3 to 515.8 ps at SS
signoff-top-5,2026-12-24,tdu_top,sign-off,5.7,0,7.1,,0,109106,8aad0c0,SIGNOFF PASS; port skew 31.0 ps; IR 2.32% VDD; power 259.5 mW; figures recorded at de0bd8e
signoff-top-b0-1,2026-12-24,tdu_top_b0,sign-off,5.7,0,7.1,,0,109106,8aad0c0,SIGNOFF PASS; frozen 0 changes against the A0 top; first figures recorded at de0bd8e
release-a0-1,2026-12-24,tdu_slice,release sign-off,60.3,0,8.3,0,0,11407,de0bd8e,clean checkout; make release; SIGNOFF PASS under the release bars
release-b0-1,2026-12-24,tdu_slice_b0,release sign-off,24.2,0,8.3,0,0,11407,de0bd8e,clean checkout; make release; SIGNOFF PASS under the release bars
release-top-1,2026-12-24,tdu_top,release sign-off,5.7,0,7.1,,0,109106,de0bd8e,clean checkout; make release; SIGNOFF PASS under the release bars; flat timing with the coupling bound -4.6 ps (open)
release-top-b0-1,2026-12-24,tdu_top_b0,release sign-off,5.7,0,7.1,,0,109106,de0bd8e,clean checkout; make release; SIGNOFF PASS under the release bars; frozen 0 changes
signoff-top-6,2026-12-24,tdu_top,sign-off,5.7,0,7.1,,0,109106,1d7d940,SIGNOFF PASS; final stage swaps port 1's reset synchronizer flop to LVT under the coupling bound (1 cell); flat timing with the bound +2.2 ps setup at SS (m_axi_arvalid -4.6 to +20.2 ps); figures equal to signoff-top-5
signoff-top-b0-2,2026-12-24,tdu_top_b0,sign-off,5.7,0,7.1,,0,109106,1d7d940,SIGNOFF PASS; frozen 0 changes against the A0 top
release-a0-2,2026-12-25,tdu_slice,release sign-off,60.3,0,8.3,0,0,11407,2765e00,clean checkout; make release; SIGNOFF PASS under the release bars
release-b0-2,2026-12-25,tdu_slice_b0,release sign-off,24.2,0,8.3,0,0,11407,2765e00,clean checkout; make release; SIGNOFF PASS under the release bars
release-top-2,2026-12-25,tdu_top,release sign-off,5.7,0,7.1,,0,109106,2765e00,"clean checkout; make release; SIGNOFF PASS under the release bars; every project check passes; flat timing with the coupling bound +2.2 ps setup, +1.3 ps hold"
release-top-b0-2,2026-12-25,tdu_top_b0,release sign-off,5.7,0,7.1,,0,109106,2765e00,clean checkout; make release; SIGNOFF PASS under the release bars; frozen 0 changes
clock-top-1,2026-12-25,tdu_top,route (scan order unbuffered),-58.5,,,3116,,109106,,scan chains ordered by clock leaf with every hop straight on QN; setup repair on the global routes resized 6734 cells and overflow rose from 1140 to 3116; stage stopped over its limit
clock-top-1,2026-12-25,tdu_top,route (no reorder),-14.3,-22.2,8.1,1281,,109106,,shorter trunk and hold on the extracted clock without the scan order; routed rounds ended at -14.3 ps setup
clock-top-1,2026-12-25,tdu_top,route (hold missed only),-63.1,,6.1,1208,,109106,,routed repair without hold padding; first routed round taken back; not kept
clock-top-1,2026-12-25,tdu_top,final,25.1,0,7.8,1208,0,109106,4ecf1ef,shorter trunk; scan chains by clock leaf; hold on the extracted clock; recovery stage removed 1994 of 4117 hold buffers; 2123 left of which 107 surplus; coupling bound after swaps +4.6 ps setup SS and +3.0 ps hold FF
signoff-top-7,2026-12-25,tdu_top,sign-off,36.3,0,7.1,,0,109106,309f2f6,SIGNOFF PASS with --record; 38301 placed cells; 258.9 mW; port skew 34.1 ps; flat timing with the coupling bound +9.3 ps setup and +6.3 ps hold
signoff-top-b0-7,2026-12-25,tdu_top_b0,sign-off,36.3,0,7.1,,0,109106,309f2f6,SIGNOFF PASS with --record; frozen 0 changes against the A0 top
release-a0-3,2026-12-25,tdu_slice,release sign-off,60.3,0,8.3,0,0,11407,de5a722,clean checkout; make release; SIGNOFF PASS under the release bars
release-b0-3,2026-12-25,tdu_slice_b0,release sign-off,24.2,0,8.3,0,0,11407,de5a722,clean checkout; make release; SIGNOFF PASS under the release bars
release-top-3,2026-12-25,tdu_top,release sign-off,36.3,0,7.1,,0,109106,de5a722,"clean checkout; make release; SIGNOFF PASS under the release bars; every project check passes; flat timing with the coupling bound +9.3 ps setup, +6.3 ps hold; 2123 hold buffers; 258.9 mW"
release-top-b0-3,2026-12-25,tdu_top_b0,release sign-off,36.3,0,7.1,,0,109106,de5a722,clean checkout; make release; SIGNOFF PASS under the release bars; frozen 0 changes
spares-1,2026-12-25,tdu_slice,route (spread spares one by one),,,,1,,11407,,global route one track short on M4 in the miss queue; stage stopped
spares-1,2026-12-25,tdu_slice,route (clusters of five),,,,6,,11407,,global route six tracks short on M4 west of the tag SRAM; stage stopped
spares-1,2026-12-25,tdu_slice,final,68.2,0,6.2,0,0,11407,cdd4e73,336 spares and 71 ties (1.59%); clusters of three; clock gates padded three sites; 52.9% routed
spares-1,2026-12-25,tdu_slice_b0,route (mapped for area),-45.9,,,,0,11407,,metal-only B0 attempt 1 on an earlier spared A0; loop -13.8 ps; code 7 decode four gates deep
spares-1,2026-12-25,tdu_slice_b0,route (allowance 20 ps),-18.1,,,,0,11407,,metal-only B0 attempt 3; loop +14.1 ps
spares-1,2026-12-25,tdu_slice_b0,route (allowance 60 ps),0.6,,,,0,11407,,metal-only B0 attempt 5; loop +57.1 ps
spares-1,2026-12-25,tdu_slice_b0,final,15.8,0,6.1,,0,11407,37dbee0,metal-only B0 attempt 6 with binding refined by half-perimeter; 151 spares used; 0 cells added or moved; loop +68.4 ps
spares-1,2026-12-25,tdu_top,route (spares before incremental placement),,,,2253,,109106,,global route over the stage's limit of 2000; stage stopped
spares-1,2026-12-25,tdu_top,final,29.0,0,8.3,1608,0,109106,4818925,180 spares and 60 ties (0.66%); 41 buffers for hold under the coupling bound; 2210 hold buffers of which 126 surplus
signoff-a0-5,2026-12-25,tdu_slice,sign-off,75.3,0,5.9,0,0,11407,d48ab6d,SIGNOFF PASS with --record; 25562 placed cells; loop +149.9 ps
signoff-b0-5,2026-12-25,tdu_slice_b0,sign-off,25.8,0,5.9,0,0,11407,d48ab6d,SIGNOFF PASS with --record; metal-only; frozen base layers clock tree pins outline V5 M6; eco_cells 0; loop +81.2 ps
signoff-top-8,2026-12-25,tdu_top,sign-off,32.9,0,7.1,,0,109106,be0e16c,sign-off with --record; every check passed but levels which read a slice run that failed its record item; levels passed alone after the slice's recorded run; 261.0 mW
signoff-top-b0-8,2026-12-25,tdu_top_b0,sign-off,32.9,0,7.1,,0,109106,be0e16c,sign-off with --record; every check passed but levels as signoff-top-8; frozen 0 changes
release-a0-4,2026-12-25,tdu_slice,release sign-off,75.3,0,5.9,0,0,11407,c215cb6,clean checkout; make release; SIGNOFF PASS under the release bars; 336 spares
release-b0-4,2026-12-25,tdu_slice_b0,release sign-off,25.8,0,5.9,0,0,11407,c215cb6,clean checkout; make release; SIGNOFF PASS under the release bars; metal-only on 151 spares; eco_cells 0
release-top-4,2026-12-25,tdu_top,release sign-off,32.9,0,7.1,,0,109106,c215cb6,clean checkout; make release; SIGNOFF PASS under the release bars; 36223 placed cells; 261.0 mW; port skew 33.2 ps
release-top-b0-4,2026-12-25,tdu_top_b0,release sign-off,32.9,0,7.1,,0,109106,c215cb6,clean checkout; make release; SIGNOFF PASS under the release bars; frozen 0 changes
power-1,2026-12-25,tdu_slice,route (gated netlist; gates padded three sites and centred with the SRAM gates),,,,4,,11407,,global route four tracks over in the miss queue's select column and at bank 2's corner; stage stopped
power-1,2026-12-25,tdu_slice,route (SRAM gates left in place; gates padded one site),,,,1,,11407,,one track over in the miss queue's select column; left to the detailed router
power-1,2026-12-25,tdu_slice,final,79.7,0,8.6,1,0,11407,5a7bc30,gated netlist 18832 cells; 153 clock gates; 490 hold buffers (scan 119 inputs 365 SRAM 6); 21738 placed cells; 50.2% routed
power-1,2026-12-25,tdu_slice_b0,final,30.8,0,8.6,,0,11407,5a7bc30,metal-only on 142 spares; 28 unread A0 cells tied with 122 inputs on 11 ties; 0 cells added or moved
signoff-a0-6,2026-12-25,tdu_slice,sign-off,88.2,0,6.6,0,0,11407,5a7bc30,SIGNOFF PASS with --record; 18.07 mW (30.64); loop +180.1 ps; fill_stream 12.25 mW (29.23)
signoff-b0-6,2026-12-25,tdu_slice_b0,sign-off,43.1,0,6.3,0,0,11407,5a7bc30,SIGNOFF PASS with --record; 18.08 mW; eco_cells 0; loop +81.8 ps
power-1,2026-12-25,tdu_top,final,35.0,0,8.1,1721,0,109106,ba336a0,gated slices; clock gate copies per channel and slice feeds; 2411 hold buffers (137 surplus); 811 clock buffers; route trial 1443
signoff-top-9,2026-12-25,tdu_top,sign-off,42.5,0,5.7,,0,109106,259ddea,SIGNOFF PASS with --record; 160.6 mW (261.0); top's own cells 16.05 mW; port skew 19.4 ps; IR 1.38%; hold FF +6.1 func +5.7 shift
signoff-top-b0-9,2026-12-25,tdu_top_b0,sign-off,42.5,0,5.7,,0,109106,259ddea,SIGNOFF PASS with --record; frozen against the A0 top
release-a0-5,2026-12-25,tdu_slice,release sign-off,88.2,0,6.6,1,0,11407,b886e07,clean checkout; make release; SIGNOFF PASS under the release bars; 18.07 mW; check-utilization fails at 50.2%
release-b0-5,2026-12-25,tdu_slice_b0,release sign-off,43.1,0,6.3,,0,11407,b886e07,clean checkout; make release; SIGNOFF PASS under the release bars; metal-only on 142 spares; eco_cells 0
release-top-5,2026-12-25,tdu_top,release sign-off,42.5,0,5.7,1721,0,109106,b886e07,clean checkout; make release; SIGNOFF PASS under the release bars; 36698 placed cells; 160.6 mW; port skew 19.4 ps
release-top-b0-5,2026-12-25,tdu_top_b0,release sign-off,42.5,0,5.7,,0,109106,b886e07,clean checkout; make release; SIGNOFF PASS under the release bars; frozen 0 changes
power-2,2026-12-25,tdu_top,route (fuller sink clusters: 30 sinks; 60 um),-99.6,,-11.0,2118,,109106,,clock buffers 783 to 668; stage stopped at its overflow limit of 2000; not routed
power-2,2026-12-25,tdu_top,route (area recovery in the routed repair),10.2,0,8.1,1721,0,109106,,all three routed rounds undone (setup -68 ps while mending limits); final layout unchanged
power-2,2026-12-25,tdu_top,final (threshold recovery floor 30 ps),35.0,0,8.3,1721,64,109106,,7207 cells slower; 15.57 mW; sign-off setup +10.3 ps hold +6.0 ps; BUFx4f swapped to BUFx5 left 64 violations and 55 wiring faults
power-2,2026-12-25,tdu_top,final (threshold recovery floor 60 ps),35.1,0,8.3,1721,0,109106,,6621 cells slower; 15.59 mW; sign-off setup +32.4 ps hold +7.3 ps
power-2,2026-12-25,tdu_top,final,35.0,0,8.3,1721,0,109106,ebebeed,6 input hold buffers; 3287 SLVT and 3131 LVT cells slower (floor 70 ps); 2417 hold buffers (144 surplus); 36704 placed cells
signoff-top-10,2026-12-25,tdu_top,sign-off,44.0,0,7.3,,0,109106,ebebeed,SIGNOFF PASS with --record; 160.2 mW; top's own cells 15.60 mW (16.05); leakage 0.044 mW; hold FF +7.8 func +7.3 shift; port skew 19.4 ps; IR 1.38%
signoff-top-b0-10,2026-12-25,tdu_top_b0,sign-off,44.0,0,7.3,,0,109106,ebebeed,SIGNOFF PASS with --record; frozen against the A0 top; 160.2 mW
release-a0-6,2026-12-25,tdu_slice,release sign-off,88.2,0,6.6,1,0,11407,4a54d3e,clean checkout; make release; SIGNOFF PASS under the release bars; 18.07 mW; check-utilization fails at 50.2%
release-b0-6,2026-12-25,tdu_slice_b0,release sign-off,43.1,0,6.3,,0,11407,4a54d3e,clean checkout; make release; SIGNOFF PASS under the release bars; metal-only on 142 spares; eco_cells 0
release-top-6,2026-12-25,tdu_top,release sign-off,44.0,0,7.3,1721,0,109106,4a54d3e,clean checkout; make release; SIGNOFF PASS under the release bars; 36704 placed cells; 160.2 mW; top's own cells 15.60 mW
release-top-b0-6,2026-12-25,tdu_top_b0,release sign-off,44.0,0,7.3,,0,109106,4a54d3e,clean checkout; make release; SIGNOFF PASS under the release bars; frozen 0 changes
util-1,2026-12-25,tdu_slice,final (attempt 1: outline 127.872x85.860 from the routed area of release 1.4.1),51.7,0,8.6,0,0,10979,,routed 5585.3 of 10749.4 um2 = 51.96%; short of 52% by 4.5 um2
util-1,2026-12-25,tdu_slice,final (attempt 2: outline 126.144x85.320; strips 9.504),49.7,0,8.6,3,0,10763,,routed 53.2%; 616 hold buffers; 2 SRAM clock pins over the 60 ps aim
util-1,2026-12-25,tdu_top,route (attempt 2: top 271.296x380.160),,,,3943,,103136,,route trial 3777 (east strip 100%); stage stopped at its overflow limit of 2000; not routed
util-1,2026-12-25,tdu_slice,route (attempt 3: outline 126.144x85.860; strips 9.936),,,,6,,10831,,stopped: 6 tracks over the allowance of 4 at bank 2's south-west corner
util-1,2026-12-25,tdu_slice,final (attempt 3; banks one router cell higher),84.3,0,8.6,2,0,10831,,routed 53.1%; tree 761 cells; insertion mean SS 273.7 ps (release 1.4.1: 220.5)
util-1,2026-12-25,tdu_top,final (attempt 3 on the deeper slice tree; stage limit 3000),8.9,0,7.8,2361,0,104052,,route trial 2341; port registers' mean arrival SS 539.4 ps (461.1)
util-1,2026-12-25,tdu_slice,sign-off in a copy (attempt 3; allowance 8 tracks),62.0,0,6.8,6,0,10831,,routed 52.7% (check-utilization PASS); 566 tree cells; 521 hold buffers; 18.23 mW; every item but record passed
util-1,2026-12-25,tdu_slice_b0,final (attempt 3),1.5,0,8.6,,0,10831,,143 spares; 0 cells added removed moved or resized; not signed off
util-1,2026-12-25,tdu_top,sign-off in a copy (attempt 3; slack electrical power ir clocks only),19.2,0,7.4,2820,0,104052,,route trial 2907 (east strip 99%; channel 1 78%); flow +15.4 ps; 160.24 mW; flat timing with the coupling bound -13.3 ps (bar +3)
trace-1,2026-12-25,tdu_top,timing read on the routed top and sign-off run signoff-top-10,27.4,0,,,,109106,306d9be,fill data into u_slice_6 +71.7 ps on the flow's parasitics and +46.0 ps on sign-off's; m_axi_arvalid from the port 1 reset synchronizer +27.4 ps against the reference register and +85.8 ps in sign-off's port budget
loop-1,2026-12-26,tdu_slice,loop slack on signoff-a0-6 and signoff-b0-6,180.1,,,,,11407,cd4fe5a,block register into the pointer +207.1 ps (A0) and +145.9 ps (B0); loop +180.1 and +81.8 ps unchanged
reset-1,2026-12-26,tdu_top,sign-off timing on release 1.4.1's layout (AXI4 bound put back; clear arcs off),44.0,0,7.3,,,109106,b494345,SIGNOFF PARTIAL (--only timing); handshake ends timed only through the test-mode select: req_ready[3] +582.2 ps; m_axi_arvalid +595.5 ps; s_axil_arready +590.2 ps
reset-1,2026-12-26,tdu_top,final (step 1: clear arcs enabled in every mode; nothing disabled),-125.2,-31474.1,8.2,,,109106,,synthesis netlist changed; 514 reset ends through the pipeline clears under the 938 ps bound; crossbar -103 ps; not kept
reset-1,2026-12-26,tdu_top,final (step 2: pipeline clears disabled; synthesis without the arcs),-61.3,-5633.3,9.1,,,109106,,netlist as release 1.4.1; rst_n to m_axi_arvalid -61.3 ps because the flow's maximum input delay on the reference register adds 507.9 ps; not kept
reset-1,2026-12-26,tdu_top,final (step 3: no maximum input delay on the flow's resets),38.3,0,8.6,1712,0,109106,,sign-off setup +51.5 ps hold +8.5 ps; flat timing with the coupling bound -0.1 ps on m_axi_arvalid from the port 1 synchronizer (bar +3); not kept
reset-1,2026-12-26,tdu_top,final (step 4: port flops SLVT; row clears disabled),37.3,0,9.0,1712,0,109106,11fd3c3,route trial 1306; route stage 1548 after repair; 1845 hold buffers (107 surplus); 35895 placed cells; fill stream 104.2 mW
signoff-a0-7,2026-12-26,tdu_slice,sign-off,88.2,0,6.6,,0,11407,,SIGNOFF PASS; record compared; 18.07 mW; layout as release 1.4.1
signoff-b0-7,2026-12-26,tdu_slice_b0,sign-off,43.1,0,6.3,,0,11407,,SIGNOFF PASS; record compared; 0 cells added or moved
signoff-top-11,2026-12-26,tdu_top,sign-off,46.5,0,8.6,,0,109106,,SIGNOFF PASS with --record; 159.8 mW; top's own cells 15.25 mW; port skew 18.8 ps; IR 1.38%; reset to handshake +269.8 (lanes) +330.1 (AXI4) +306.8 ps (AXI4-Lite) at SS
signoff-top-b0-11,2026-12-26,tdu_top_b0,sign-off,46.5,0,8.6,,0,109106,,SIGNOFF PASS with --record; B0 slices in the reset-1 top; 159.85 mW
release-a0-7,2026-12-26,tdu_slice,release sign-off,88.2,0,6.6,,0,11407,c5b90ab,clean checkout; make release; SIGNOFF PASS under the release bars
release-b0-7,2026-12-26,tdu_slice_b0,release sign-off,43.1,0,6.3,,0,11407,c5b90ab,clean checkout; make release; SIGNOFF PASS under the release bars; 0 cells added or moved
release-top-7,2026-12-26,tdu_top,release sign-off,46.5,0,8.6,1712,0,109106,c5b90ab,clean checkout; make release; SIGNOFF PASS under the release bars; 159.84 mW; DEF identical to the working checkout's
release-top-b0-7,2026-12-26,tdu_top_b0,release sign-off,46.5,0,8.6,,0,109106,c5b90ab,clean checkout; make release; SIGNOFF PASS under the release bars; project checks all pass but slice utilization
