run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
synth-1,2026-12-23,tdu_slice,synthesis,-133.4,,,,,4848,5e45bd7,first full synthesis; 20188 cells; slack before layout buffering
synth-1,2026-12-23,tdu_top,synthesis,-24.8,,,,,3727,5e45bd7,22445 own cells; slices as black boxes
place-1,2026-12-23,tdu_slice,placement,71.3,0,,,,11759,6923ef1,47.3% utilization; 4 chains of 1702-1703 flops
place-1,2026-12-23,tdu_top,placement,-153.4,-12561,,,,113934,6923ef1,12467 repair buffers; worst paths scan_en and reset gating
groute-1,2026-12-23,tdu_top,global route,,,,65679,,113934,6923ef1,channels up to 121% and east strip 129% of usable tracks
