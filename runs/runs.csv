run,date,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
place_0733,2026-12-25 07:33,bfd2ec5,detailed placement,-0.548,-35.741,not run,8.94% of RUDY tiles,not run,853830,"53.5% utilization, scan chains not stitched, RTL before the local reset registers"
place_0834,2026-12-25 08:34,4667890,detailed placement,-0.511,-33.1,not run,not run,not run,not run,"scratch folder; see clock_tree_0913"
cts_0913,2026-12-25 09:13,4667890,clock tree,-0.530,-7.2,0.057,not run,not run,not run,"trunk and balancing; CLK latency 3.42 to 3.93 ns; see clock_tree_0913"
grt_0920,2026-12-25 09:20,4667890,global route (failed),not run,not run,not run,61 (GRT-0116),not run,not run,"reserves 0.45 / 0.3; see clock_tree_0913"
flow_1003,2026-12-25 10:03,3237262,detailed route (failed in antenna repair),-0.122,-2.819,0.055,0,0 router markers,not run,"placed -0.125 ns after repair; CLK latency 3.447 to 3.982 ns; four chains of 1,891 flops; see flow_1003"
flow_1058,2026-12-25 10:58,64bda8b,final report (GDS streaming at session end),-11.07,-5078.85,-1.18,0,0 router markers (KLayout deck not run),not run,"routed; 0 antenna violations; no repair after routing, so long host-bus nets on buf_1 drivers; see flow_1058"
signoff_1058,2026-12-25 12:12,64bda8b,whole sign-off of flow_1058,-13.004,not read,-2.725,not run,"20 (6 density rules)",976267,"SIGNOFF FAIL; LVS pass; see signoff_1058"
flow_1239,2026-12-25 12:39,d03106c,GDS with seal ring and fill,-9.42,-459.94,-1.48,0,0 router markers (sign-off DRC in signoff_1239),not read,"CLK latency 3.65 to 4.18 ns (flow estimate); 2,191 hold buffers, 440 balancing cells; no repair after global routing; see flow_1239"
signoff_1239,2026-12-25 16:50,d03106c,whole sign-off of flow_1239,-11.266,-687.6,-0.845,0,"73,963 (7 rules: density and fill grid)",1027870,"SIGNOFF FAIL, 23 passed; LVS, power, IR, gatesim, routing pass; see signoff_1239"
