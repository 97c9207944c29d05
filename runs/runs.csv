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
flow_1848,2026-12-25 18:48,57246db,global route (failed; make signoff from a clean checkout),-0.960,-45.087,0.034,2 (GRT-0116),not run,not read,"figures of the tree stage (flow estimate); two Metal3 edges in the lane 1 channel one track over; Metal3 reserve lowered in af95864; see flow_1923"
flow_1923,2026-12-25 19:23,af95864,GDS with seal ring and fill (flow part of make signoff from a clean checkout),-10.59,-507.75,-1.54,0,0 router markers (sign-off DRC in signoff_1923),not read,"CLK latency 3.16 to 3.79 ns (flow estimate); 1,592 hold buffers, 278 balancing cells, 5 clock gates buffered; detailed route 41 min; see flow_1923"
signoff_1923,2026-12-25 21:17,af95864,whole sign-off and own checks of flow_1923 (make signoff),-12.577,-763.2,-0.853,0,"1 rule (M2Fil.h 22.39%) and 3 stale pending rows",1015700,"SIGNOFF FAIL, 23 passed; DRC down to Metal2 window coverage; LVS, power, IR, gatesim, routing, crossings pass; see signoff_1923"
flow_0127,2026-12-26 01:27,2659663 (place and tree); 98cb501 (routing); 461b4dd (GDS),GDS with seal ring and fill (working build from placement on),-11.79,-895.2,-0.679,0,0 router markers (sign-off DRC clean in signoff_0406),1011900,"scripted clock level below the tap (24 branches, 120 balancing cells); scan chains by clock domain with 62 lockup latches; test-mode repair; Metal2 track fill; global route 0 overflow, WNS -16.83; detailed route 56 min; see flow_0127"
signoff_0406,2026-12-26 04:06,c3872b1,whole sign-off and own checks of flow_0127 (working checkout),-13.946,-1223,-0.366,0,0,1011900,"SIGNOFF OPEN, 26 passed; drc, mutants, lock and goals pass; open slack, clocks (631 ps clock-pin slew), electrical; see signoff_0406"
flow_0633,2026-12-26 06:33,23cc093,GDS with seal ring and fill (working build from the floorplan on),-0.537,-1.50,-0.103,0,0 router markers (no sign-off DRC),not read,"first layout with the placement fences and the clock leaves split at the SRAMs, no repair at global route; global route -2.27 ns (flow_0127: -16.83); detailed route 66 min, wire 3,620,970 um; see flow_0633"
timing_0838,2026-12-26 08:38,23cc093,"sign-off timing of flow_0633 (--only parasitics, slack, clocks, electrical)",-0.798,-7.92,-0.067,0,not run,not read,"clocks pass but for a stale pending row; setup on a scan link through a lockup latch, hold at the coefficient bank's data inputs; see flow_0633"
flow_0737,2026-12-26 07:37,284b58c,GDS with seal ring and fill (flow part of make signoff from a clean checkout),0.016,0,-0.155,0,0 router markers (sign-off DRC clean in signoff_0737),1020020,"fences, SRAM leaf split and repair at global route (setup -2.27 to -0.41 ns there, 14 min); detailed route 61 min, wire 3,643,701 um; see flow_0737"
signoff_0737,2026-12-26 10:06,284b58c,whole sign-off and own checks of flow_0737 (make signoff from a clean checkout),-0.037,-0.067,-0.081,0,0,1020020,"SIGNOFF FAIL, 25 passed; clocks and electrical fail only on their stale pending rows; open slack (2 setup endpoints at an SRAM read, hold at SRAM BIST address inputs); DRC and LVS clean; see flow_0737"
eco_1015,2026-12-26 10:15,284b58c,ECO on flow_0737 (make eco; GDS not written),-0.037,not read,-0.096,0,0 router markers,not read,"hold repair on sign-off's parasitics reached 0 misses before the ECO route, but -0.141 ns (slow) and -0.096 ns (fast) after it; setup unchanged; GDS stage stopped; see flow_0737"
release_1106,2026-12-26 11:06,265b218 (layout of flow_0737),"signoff run --release in the working checkout beside the lock, on flow_0737",-0.037,-0.067,-0.081,0,0,1020020,"SIGNOFF FAIL, 28 passed; failed: slack (the open misses) and mutants (25 of 30 by the design's own bench, which binds at a release); lock and record pass; see doc/release_notes.rst"
grt_a,2026-12-26 12:57,334998a,global route (working build from the tree stage; flow content of 334998a),-0.323,-1.5,0.100,0,not run,not read,"SRAM clocks balanced to their read registers, SRAM hold margin at the global-route repair; 17 setup endpoints, 86 hold buffers; own clock check on placement estimates: skew 0.723 ns, nominal 2.427 to 2.924 ns, late insertion 3.070 ns; capture hold -0.000 ns on placement estimates; see flow_1331"
grt_b,2026-12-26 13:02,334998a with a branch tolerance of 0.08 ns,tree stage (stopped),not read,not read,not read,not read,not run,not read,"scratch copy; CLK latency 3.128 to 3.875 ns at the tree stage against 3.051 to 3.643 ns, so stopped; see flow_1331"
grt_c,2026-12-26 14:17,974b543 (trial of the gate-group and leaf balancing; reverted),global route (scratch copy),-0.192,-0.5,0.100,0,not run,not read,"52 gates inside the units balanced as groups, 42 early leaves lifted with sg13g2_buf_2 or a delay cell; own clock check on placement estimates: skew 0.600 ns, nominal 2.523 to 2.890 ns, but 0.343 ns of clock-pin slew behind a lifted leaf; see flow_1331"
grt_d,2026-12-26 14:58,974b543 (trial of the gate-group and leaf balancing; reverted),global route (scratch copy),-0.266,-1.7,0.101,0,not run,not read,"as grt_c with sg13g2_buf_4 at the lifted leaves: skew 0.601 ns (func) and 0.610 ns (shift), nominal 2.522 to 2.890 ns, late insertion 3.034 ns, clock-pin slew 0.186 ns at slow on estimates (0.149 ns typical); 58 hold buffers; see flow_1331"
flow_1331,2026-12-26 13:31,334998a,GDS with seal ring and fill (flow part of make signoff from a clean checkout),0.071,0,0.082,0,0 router markers (sign-off DRC clean in signoff_1331),1021326,"SRAM clocks balanced to their read registers, SRAM hold margin at the global-route repair (setup -0.323 ns there, 17 endpoints); detailed route 63 min, wire 3,645,467 um; see flow_1331"
signoff_1331,2026-12-26 16:04,334998a,whole sign-off and own checks of flow_1331 (make signoff from a clean checkout),0.031,0,0.005,0,0,1021326,"SIGNOFF FAIL, 27 passed; failed electrical only (one net of the global-route timing repair, 435.6 fF, 2.78 ns slew); slack met in every mode and corner; DRC and LVS clean; own checks: capture timing passes, skew 0.786 ns and idle 20.79% fail; see flow_1331"
eco_post_grt,2026-12-26 16:25,d55f1bd (post_global_route.tcl on flow_1331's global-route database),global route (scratch session),-0.684 (that session's estimate),not read,0.100,not read,not run,not read,"rebuffer10385 swapped to sg13g2_buf_8: no non-pad net over its limits on global-route parasitics, setup unchanged; a second repair_design at the stage's margins buffered 78 nets (-0.68 to -1.02 ns), at 10% margin 12 buffers (-0.68 to -0.86 ns); see flow_1331"
grt_1714,2026-12-26 17:14,a67f555,global route (working build from the tree stage; 7 threads),-0.684 (estimate after the stage's incremental routes and diodes),not read,0.100,0,not run,not read,"the global-route hook of d55f1bd and a67f555 inside the stage: rebuffer10385 and fanout10041 become sg13g2_buf_8, no non-pad net over its limits apart from two SRAM BIST inputs on the estimate (sign-off passed them in signoff_1331), setup unchanged by the swap; not routed; see flow_1331"
flow_1827,2026-12-26 18:27,ecd7a5b,GDS with seal ring and fill (flow part of make signoff from a clean checkout),0.078,0,0.083,0,0 router markers (sign-off DRC clean in signoff_1827),1021446,"the global-route hook swaps rebuffer10385 and fanout10041 to sg13g2_buf_8; up to the hook as flow_1331; detailed route 113 min beside flow_1835; see flow_1827"
signoff_1827,2026-12-26 22:08,ecd7a5b,whole sign-off and own checks of flow_1827 (make signoff from a clean checkout),0.040,0,0.014,0,0,1021446,"SIGNOFF FAIL, 27 passed; failed electrical only (the model bank's A_BIST_ADDR[7], 0.79 ns slew against 0.595 ns at slow); the net of signoff_1331 within its limits; slack met in every mode and corner; DRC and LVS clean; see flow_1827"
flow_1835,2026-12-26 18:35,741a5f0 (branch grt-test-modes),whole sign-off of a clean checkout (make signoff),-0.086,not read,0.079,0,0 (sign-off DRC clean),1021549,"test-mode hold repaired again at global route (6 hold buffers): shift removal at spi_cs_n 0.214 ns (fast), but output setup spi_cs_n to spi_miso -0.086 ns (slow), one antenna net (bus_coef[35], ratio 357) and the same A_BIST_ADDR[7] slew; SIGNOFF FAIL, 25 passed; not merged; see flow_1827"
grt_split,2026-12-26 22:33,3c918c9 (post_global_route.tcl on flow_1827's global-route database),global route (scratch session),-0.684 (that session's estimate),not read,0.100,not read,not run,not read,"net5646 and net5718 (A_BIST_ADDR[7] and [1] of the model bank) get a sg13g2_buf_8 beside their loads: no pin over its limit apart from output pads on global-route parasitics, setup and hold unchanged; see flow_1827"
grt_2327,2026-12-26 23:27,3c918c9,global route (scratch build from flow_1827's tree stage; 4 threads),not read,not read,not read,not read,not run,not read,"the stage stopped in the hook at the new buffers (can't read block: ORFS sources the hook inside a procedure); fixed in 81e8adb, whose hook passed sourced inside a procedure on flow_1827's global-route database; the stage has not run again"
capture_scan_en,2026-12-27 10:50,338fd4e (scripts/capture_timing.tcl of f1cd262 on the placed database),placement (estimated wires; ideal clocks),not read,not read,not read,not read,not run,not read,"scan_en timed in the capture set: setup 24.185 / 27.441 ns and hold 1.561 / 0.641 ns (slow / fast); a scratch capture SDC with 45 ns of scan_en input delay fails the scan_en setup lines (-10.815 / -7.559 ns), as it must"
flow_1039,2026-12-27 10:39,98f727a (stages up to the tree from a clean checkout of 3645924),GDS with seal ring and fill (make gds),0.086,0,0.052,0,0 router markers,1023560,"global route crashed three times in the router's pin access with the hook's buffer swaps (3645924, ffe80b9, 523c10c); the layout goes on from the tree stage with the hook of 98f727a, which adds no buffers; detailed route 90 min alone; see flow_1039"
pre_gds,2026-12-27 15:18,98f727a,sign-off --only parasitics corners slack electrical clocks power ir sdc constrained exceptions on flow_1039,0.040,0,0.031,0,not run,not read,"every item passes but the stale electrical pending row (removed in 104cc09); full load 57.52 mW over frames 180 to 600; IR 0.45%; own checks on its parasitics: skew 0.927 ns and idle 16.41% fail, capture scan_en hold -0.001 ns (fast) fails; see flow_1039"
power_1039,2026-12-27 15:41,98f727a,make power SIGNED=build/signoff/pre_gds on flow_1039,not read,not read,not read,not read,not run,not read,"power over the workloads' windows: full load 57.331 / 47.087 mW, fixed 22.252 / 18.485 mW, idle 8.912 / 7.255 mW (typical / slow); idle 16.45% / 16.35% FAIL, fixed 37.95% / 38.41% PASS (estimate); IR at 1.25 x full load VDD 0.562%, VSS 0.408%; runs/power_1039_summary.txt"
pre_gds2,2026-12-27 15:56,248dbb5,sign-off --only gatesim size equiv rtl structure crossings placement macros grid routing antenna goals on flow_1039,not read,not read,not read,not read,0 (routing check),1023600,"11 checks pass (gatesim 20 of 20, routing, antenna, equiv, rtl, crossings); goals stopped for want of the bench's figures in an --only run; DRC and LVS not run (GDS not written in time); see flow_1039"
gds_checks,2026-12-27 16:17,96d8354,sign-off --only drc lvs on flow_1039's GDS,not read,not read,not read,not read,not finished,not read,"LVS 27 of 27 passes; DRC had not ended when recorded; see flow_1039"
signoff_1737,2026-12-27 17:37,9a53e33 (layout of 98f727a; every stage current by its hash),whole sign-off (signoff run --record) on flow_1039,0.040,0,0.031,0,0,1023565,"SIGNOFF PASS, 28 passed (lock, frozen, rebuilt, levels, faults and record not applicable; no lock beside the build's clone); DRC 0 markers in 4,946 s, LVS 27 of 27; full load 57.52 mW, IR 0.45%; see flow_1039"
eco_1750,2026-12-27 17:50,working tree that became f2d3393 (flow/eco.tcl with ECO_REPAIR=capture on flow_1039's final database and pre_gds's extraction),ECO route (stopped by hand in its fourth pass),not read,not read,not read,not read,554 to 556 router markers,not read,"capture repair: one sg13g2_dlygate4sd1_1 before u_core.u_lms.sum_input[32]/SCE (scan_en hold 0.028 ns in the flow's view, -0.001 ns in the own check's); the route held 556, 554 and 555 markers (Metal1 172, Metal2 322 spacing; 2 to 3 shorts); see eco_1834"
eco_1817,2026-12-27 18:17,working tree that became f2d3393 (as eco_1750 with -droute_end_iter 3),ECO route (three passes),not read,not read,not read,not read,93 in the report (8 shorts),not read,"shorts between clock branch nets and other nets, none on the ECO's nets; drt::check_drc reads 79 Metal2 spacing markers on flow_1039's 6_final.odb without any ECO; see eco_1834"
eco_1834,2026-12-27 18:34,working tree that became f2d3393 with the tree's non-default rule taken off 143 nets before the route (scratch change),ECO route (stopped by hand in its fourth pass),not read,not read,not read,not read,82 to 84 router markers,not read,"Metal2 78 spacing, 3 shorts, Metal4 1; no ECO lands; runs/eco_1834.rst"
own_1900,2026-12-27 19:00,9a53e33 (build of signoff_1737),make own-checks on flow_1039 and signoff_1737's parasitics,not read,not read,not read,not read,0 (tm2),not read,"four_state, check_scan, scan_shift, tm2 (0), utilization 54.94% pass; skew 0.927 ns FAIL, capture scan_en hold -0.001 ns (fast) FAIL; idle 16.41% FAIL, fixed 37.83% PASS (estimate); see flow_1039"
views_1900,2026-12-27 19:00,f2d3393 (build of signoff_1737),make views on flow_1039,not read,not read,not read,not read,not run,not read,"15 files and the manifest; the integration notes' arc table from scripts/liberty_arcs.py; pads as in flow_0737"
bench_1908,2026-12-27 19:08,f2d3393,make bench in the working checkout beside the lock,not read,not read,not read,not read,not run,not read,"lock (2 of 2), design, bench (15 of 15), coverage and mutants pass; SIGNOFF PARTIAL by design of an --only run"
drc_1927,2026-12-27 19:27,f2d3393 (drt::check_drc on flow_1039's databases),routing check (router's checker) on 5_2_route.odb 5_3_fillcell.odb and 6_final.odb,not read,not read,not read,not read,79 router markers on each,not read,"the routing step's log ends at 0 violations; the same 79 single-net Metal2 spacing markers on clock nets appear when its database is read back; sign-off's DRC reads 0 on the GDS (signoff_1737); see eco_1834"
capture_2157,2026-12-27 21:57,3e18fcd (build of signoff_1737),scripts/capture_timing.tcl with one corner loaded in each session (scratch copies) on flow_1039 and signoff_1737's parasitics,not read,not read,not read,not read,not run,not read,"fast alone: capture hold -0.001 ns and scan_en hold -0.001 ns at u_core.u_lms.sum_input[32]/SCE; slow alone: setup 0.916 ns, hold 0.248 ns, scan_en setup 23.885 ns and hold 0.352 ns; the same figures as with both corners loaded (own_1900)"
eco_2204,2026-12-27 22:04,working tree that became a57673a,ECO stage on flow_1039 (capture repair; the 24 clock nets with the router's base markers routed again),not read,not read,not read,not read,0 router markers,not read,1 delay cell; route 803 to 0 markers; wrote the same 6_final.def and 6_final.v as eco_2244; capture-set hold in the flow's own session 0.028 to 0.067 ns (flow's Liberty)
eco_2244,2026-12-27 22:44,a57673a,make eco-gds in the build of flow_1039 (GDS stamp renamed by hand to the new Makefile's hash),not read,not read,not read,not read,0 router markers; 33 minimum-area markers in sign-off's DRC,not read,23 clock nets open in sign-off's routing and LVS checks (signoff_0059); runs/eco_2244.rst; capture-set hold in the flow's own session 0.028 to 0.067 ns (flow's Liberty)
signoff_0059,2026-12-28 00:59,a57673a,whole sign-off on eco_2244's layout,+0.040,0,+0.028 (on parasitics missing 23 nets),not read,"33 (M2.d 12, M3.d 17, M4.d 2, M5.d 2)",not read,"SIGNOFF FAIL: 24 passed; routing, drc, lvs and parasitics fail on 23 open clock nets and their minimum-area markers; record not taken into runs/signoff.csv"
eco_0117,2026-12-28 01:17,061ef7f with a scratch copy of flow/eco.tcl that routes all 143 nets of the non-default rule again (the selection of 12e0733),ECO route on flow_1039 (flow variant ecob; no report stage and no GDS),+0.040 (ecob_timing),0,+0.022 (ecob_timing; shift),not read,0 router markers; DRC not run,not read,"sign-off's routing check passes (ecob_routing, 6 of 6); slack 63, clocks 30, electrical 28 pass; own capture check passes (scan_en hold +0.047 ns fast); skew 0.935 ns; no GDS, DRC, LVS or whole sign-off"
ci_0143,2026-12-28 01:43,061ef7f,bash .ci/run with an empty HOME on a fresh clone,not read,not read,not read,not read,not run,not read,ci: 8 passed (also ci_2312 on a57673a)
bench_1035,2026-12-28 10:35,032c6ec (working tree before the commit),signoff run --only bench on the RTL,not run,not run,not run,not run,not run,not run,"bench 15 of 15; FIGURE fb_latency_cycles 37, lms_pass_cycles 790"
bench_1038,2026-12-28 10:38,032c6ec with a scratch copy of rtl/out_stage.sv (latency_count != 8'hff in the FB_LATENCY update),signoff run --only bench on the faulty RTL,not run,not run,not run,not run,not run,not run,"bench 13 of 15: workload and fixed fail, FB_LATENCY reads 36 where the feedback path takes 37"
ci_1105,2026-12-28 11:05,032c6ec,bash .ci/run with an empty HOME on a fresh clone,not read,not read,not read,not read,not run,not read,"ci: 8 passed; bench 15 of 15, coverage 3 of 3, mutants 86.7% (25 of 30 by the design's own bench) and control 95%; output stage unit test passes with the FB_LATENCY checks"
