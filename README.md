# Madanga-ANC

Madanga-ANC is a standalone hybrid noise-cancellation chip for earbuds in IHP SG13G2, built as one flat level with a ring of 56 pads.
Three PDM microphones feed fixed biquad filters at 384 kHz and a three-lane FxLMS adaptive filter at 96 kHz, and the sum of all paths leaves as a 3.072 MHz PDM stream for the amplifier.
A host sets it up over SPI, and a JTAG TAP controls scan and memory BIST.

![Routed layout of run flow_1039](runs/flow_1039_route.png)

## Latest run: flow_1039 (after release 1.0)

Sign-off's verdict on flow_1039 is `SIGNOFF PASS`, but three of the project's own checks fail on it (below), so the design is not signed off.

Run flow_1039 is the layout of commit 98f727a: `make gds` from a clean checkout of 3645924 with an empty build folder up to the tree stage, and from there, after three crashes of the global-route stage, with the hook of 98f727a (8 threads, from 10:39; runs/flow_1039.rst).
The commits since 98f727a change records, documents, the ECO stage (which is not part of `make signoff`) and a table generator, so every stage of `make gds` hashes as it did there and `make` rebuilds this layout.

The whole sign-off of that layout, `signoff run signoff/madanga.toml --record` in its build at commit 9a53e33 (run signoff_1737, from 17:37, the step of `make signoff` after `make gds`, whose stages were all current by their content hashes), ends in **`SIGNOFF PASS`**: 28 checks pass, and lock, frozen, rebuilt, levels, faults and record do not apply (the build's clone has no lock beside it; the lock check passes in `make bench` in the working checkout).

* Timing in func, shift and bist at every corner: setup +0.040 ns (slow, func and bist), hold +0.031 ns (fast, shift), function-mode hold +0.078 ns (fast).
* DRC clean: 863 rules of the kit's deck and density, 0 markers (4,946 s); LVS 27 of 27.
* Electrical 28 of 28, clocks 30 of 30, gatesim 20 of 20, coverage 98.8% of lines and 95.9% of branches, mutants 86.7%.
* Full-load power 57.52 mW over the workload's window (estimate: SRAMs from their Liberty views), static IR drop 0.45%.
* runs/signoff.csv is that run's record.

`make own-checks` then ran in the same build on the run's parasitics. Three of the project's own targets are missed and stay in `signoff/pending`:

* CLK skew 0.927 ns against 0.6 ns; late insertion 3.233 ns passes.
* Idle power 16.41% of full load against 15%, over the workloads' windows.
* Scan capture: `scan_en` hold misses by 0.001 ns at the fast corner at `u_core.u_lms.sum_input[32]`. The ECO stage's capture repair places the one delay cell it needs, and its route now ends with 0 router markers, but sign-off reads 23 clock nets open on the repaired layout (runs/eco_2244.rst).

At a release sign-off counts the design's own bench only: 25 of 30 mutants against 26.

## Release 1.0

Release 1.0 is commit a34a67b; the figures in this section are those of its layout, flow_0737.
Its layout is run flow_0737, made by `make signoff` from a clean checkout of commit 284b58c with an empty build folder; the commits since then change records, documents and `signoff/pending` only, so every flow stage hashes as it did there.
That run ends in `SIGNOFF FAIL` with 25 checks passed (run signoff_0737), and the design is not signed off.
Slack is open, and clocks and electrical fail only on their pending rows, which named misses that the run no longer has and came out in the commit after it.
The release run in the working checkout beside the lock (`signoff run signoff/madanga.toml --release`, run release_1106) ends in `SIGNOFF FAIL` with 28 checks passed; it fails on slack and on mutants, since at a release every open item fails and only the design's own bench counts.
What blocks sign-off, each with its figure, is listed below and in `signoff/pending`, and the release notes (doc/release_notes.rst) give the runs behind every figure.
`bash .ci/run` passes on a fresh clone of the release content (ci: 8 passed).

* Timing at 138.24 MHz misses by 0.037 ns of setup on 2 endpoints (an SRAM read into its output register in lane 0, whose clock the tree stage delays 0.8 ns past the register's) and by 0.113 ns of hold on 4 to 8 SRAM BIST address inputs.
* The own clock check: skew 1.218 ns against 0.6 ns, where the BIST clock pins of two SRAMs arrive earliest.
* Idle power 20.81% of full load against 15%.
* At a release sign-off counts the design's own bench only, which catches 25 of 30 mutants against 26 (the 26th comes from the bench's scan run, which a release does not count).
* Scan capture timing (own check): hold -0.167 ns at the same SRAM BIST address input.

## Targets and results

Figures are from run flow_1039, its whole sign-off (signoff_1737) and the own checks on that run's parasitics, unless the run column says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| timing at 138.24 MHz, func, shift and bist, slow and fast corners | no negative slack | met: setup +0.040 ns (slow, func and bist), hold +0.031 ns (fast, shift), +0.078 ns in function mode (slack, 63 of 63) | signoff_1737 |
| clock-pin slew | at most 150 ps (sign-off) | met at every corner and mode (clocks, 30 of 30) | signoff_1737 |
| CLK insertion delay from the pad (late, 5% derate) | at most 3.5 ns | 2.505 to 3.233 ns (slow, extracted); met | own clock_tree.tcl, flow_1039 |
| CLK skew over all sinks (late against early, less common-path pessimism) | at most 0.6 ns | 0.927 ns (slow; 0.095 ns of common-path pessimism removed; nominal 2.386 to 3.079 ns); not met (signoff_1827: 0.806 ns, signoff_0737: 1.218 ns) | own clock_tree.tcl, flow_1039 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met (electrical, 28 of 28) | signoff_1737 |
| idle standard-cell power | at most 15% of full load | 16.41% (8.338 of 50.821 mW, typical corner, each over its workload's window); not met (signoff_1827, whole runs: 20.79%) | own power_ratio.py, flow_1039 |
| fixed-filter power, cells and SRAMs | at most 60% of full load | 37.83% (estimate) | own power_ratio.py, flow_1039 |
| full-load power (workload run, frames 180 to 600) | none | 57.52 mW in sign-off's power check, of it 23.68 mW of clock network and 5.91 mW of SRAMs (typical corner, estimate: SRAMs from their Liberty views); `make power` on the same activity: 57.33 mW typical, 47.09 mW slow (power_1039) | signoff_1737 |
| static IR drop at full load | at most 1.6% per rail | 0.45% (5.39 mV, VDD) on the worse rail | signoff_1737 |
| DRC, LVS | clean | clean: DRC 0 markers (863 rules and density), LVS 27 of 27 | signoff_1737 |
| feedback latency (FB_LATENCY) | at most 72 cycles | 37 cycles | bench `+test=workload` |
| FxLMS pass (LMS_PASS_CYCLES) | within 1,440 cycles | 790 cycles | bench `+test=workload` |
| size | about 44,000 logic cells at 3 lanes (first estimate 32,000; sign-off ceiling 64,000) | 43,363 logic cells, buffers and ties aside (sign-off allows 1.5 times its planned 64,000) | signoff_1737 |
| die area | at most 5,607,424 um2 | 5,607,424 um2 (2,368 um square) | signoff_1737 |
| utilization of the placed core | none (52% at the start) | 54.94% | own utilization.tcl, flow_1039 |
| TopMetal2 spacing TM2.bR | no violation | 0 (236 TopMetal2 shapes) | own tm2_spacing.py, flow_1039 |
| scan | four chains, every CLK and SCLK flop | 1,892 + 3 x 1,891 flops, 62 lockup latches; shift through every chain on the final netlist without delays; capture of 32 patterns (0 mismatches) on flow_0737's netlist | own check_scan.tcl, scan_shift.sh, flow_1039; scan_capture.sh (runs/gatesim_0737.rst) |
| scan capture timing, `scan_en` timed as a tester input | no negative slack | setup 0.916 ns, hold 0.248 ns (slow); hold -0.001 ns (fast) at `u_core.u_lms.sum_input[32]`, a `scan_en` path; `scan_en` setup 23.885 ns (slow); not met | own capture_timing.tcl, flow_1039 |
| coverage | sign-off's bars | lines 98.8%, branches 95.9% | signoff_1737 |
| mutants | 85% (26 of 30) | 26 of 30 with the extra bench (control logic 19 of 20), 25 by the design's own bench, which binds at a release | signoff_1737 |

Run records are kept in `runs/`, each with the tool lines it rests on, and the pictures of each full run (cells by unit, the CLK tree, the routed layout) beside them.
Power figures include the SRAMs through the kit's Liberty views of the macros and are estimates.

## State

**RTL freeze:** the RTL was frozen at commit e7fdb60 and has changed once since, in commits 34d044c and 3645924: STATUS LMS_RUNNING now stays set until the FxLMS engine's last pass has ended (788 cycles after its FIR valid), where it used to clear at the frame boundary while that pass still ran. A check in the bench's `test_modes` fails on the RTL before the change (STATUS 0x001 at `frame_cnt` 352 of the next frame) and passes after it.
An RTL change needs a reason from a report, a review or a failing test.

Changed since flow_0737 (setup -0.037 ns, hold -0.113 ns), in commits 4044124 and 334998a, each with its reason, and run as flow_1331:

* Before the balancing, each SRAM's BIST clock pin moves to the net of its functional clock pin, so that both get the same delay cells (the BIST clock pins of two banks had been the earliest sinks at 1.79 ns).
* An SRAM's clock pins are balanced to the mean latency of the registers that capture its read data where that is earlier than the latest branch mean, and the buffer beside its pins counts in the balancing; it used to follow the balancing and clocked the lane 0 weight bank 0.8 ns after its read register.
* During the repair on global-route parasitics, captures at SRAM clock pins get 0.2 ns more hold uncertainty, since the SRAMs' large hold times move with slews that the estimate misses; it comes off before the stage writes its constraints.

Changed since flow_1331, in commits d55f1bd and a67f555, and run as flow_1827:

* After the timing repair at global route, a `sg13g2_buf_1`, `_2` or `_4` that drives a net over its slew or capacitance limit becomes a `sg13g2_buf_8` (`flow/post_global_route.tcl`); it cleared the one electrical miss of signoff_1331. The ECO stage's function repair (ECO_REPAIR=func) reads the same violation list through `flow/limit_violations.tcl` and has not run since.

Changed after flow_1827, and run as flow_1039:

* STATUS LMS_RUNNING through the last FxLMS pass (RTL, above).
* Scan capture times `scan_en` as a tester input, 0 to 10 ns after the `clk` edge at the pin, in place of holding it low, so its setup before the capture pulse and its hold after each edge are checked at every scan flop and clock gate (commits 338fd4e and f1cd262); the hand-off copy of the capture SDC carries the same timing, and the tree stage's hash now covers the shift, capture and BIST SDCs that its test-mode repair reads. `scripts/capture_timing.tcl` reports `scan_en`'s own worst setup and hold at both corners; with a scratch capture SDC whose `scan_en` delay is 45 ns its setup lines fail, as they must (run capture_scan_en).
* Power is taken over the window in which each workload runs (commit 87af668): the bench prints `FIGURE power_window_start_ns` and `power_window_end_ns`, and the power check takes them as `from_ns` and `to_ns` (full load from frame 180 to frame 600, fixed filters from frame 70 to the end, idle from the reset release to the end). Until then each run was averaged from reset, 29% of the full-load run and 63% of the fixed-filter run being idle; full load rose from 41.04 to 57.52 mW and the idle share fell from 20.79% to 16.41%.
* The global-route hook no longer swaps or adds buffers after the repair (commit 98f727a). Its buffer swaps (d55f1bd, a67f555) and splits (3c918c9, 81e8adb) crashed the router's pin access at `global_route -end_incremental` three times in flow_1039 (signal 11 in `FlexPA::genInstRowPattern`), with the swaps inside the incremental route, ahead of it (ffe80b9) and on one thread (523c10c). The code is kept as `flow/grt_limit_buffers.tcl`, outside the flow, and ran last at commit 523c10c. flow_1039's layout has no electrical miss without it.
* The Liberty views of `make views` are written from the function constraints without their driving cell, which write_timing_model counted into every arc (commit 40b7412; on flow_1331's layout at the fast corner, clock-to-output 0.117 ns lower). `make views` ran on flow_1039 with signoff_1737's extraction (run views_1900), and doc/integration.rst's pad, chain, arc and power tables now quote flow_1039; `scripts/liberty_arcs.py` generates the arc table from the views.
* A trial tree stage that balances the gates inside the units as groups and lifts the earliest leaves (commit 974b543) read a skew of 0.601 ns on placement estimates at global route against 0.723 ns; it has not been routed and is reverted in the commit after it.

What is open, each in `signoff/pending` where sign-off or an own check reads it:

* The CLK skew: 0.927 ns on the extracted layout of flow_1039 (0.806 ns in flow_1827, same tree code). Its spread is that of the local trees below the balanced branches and of the gates inside the units (the biquad's section-state gates, the CIC stage gates), which the tree builder builds each on its own.
* Idle power: 16.41% of full load over the workloads' windows. The ungated branches and local trees of `sg13g2_buf_16` run in idle, and 264 engine control registers hang straight from the clock.
* Scan capture: `scan_en` hold misses by 0.001 ns at the fast corner at `u_core.u_lms.sum_input[32]`; the same check with one corner loaded in each session reads the same figures (run capture_2157). The tree stage repairs capture hold on placement estimates only. The ECO stage (`make eco-gds`, not part of `make signoff`) places the one delay cell this needs. Its route first did not end clean: the router also reworked clock wires where its own checker reads 79 markers on the routed layout (runs eco_1750, eco_1817 and eco_1834). With those 24 clock nets routed again from their guides its route ended with 0 router markers (eco_2244), but sign-off on the repaired layout (signoff_0059) read 23 other clock nets open, where the router had reworked their wires. The stage now routes all 143 nets of the tree's non-default rule again; on that result (eco_0117) sign-off's routing check passes, and its GDS, DRC, LVS and whole sign-off have not run. The repair is not in the layout (runs/eco_2244.rst).
* Mutants at a release: a probe bench reached none of survivors 12, 18 and 20 at the pins within the specification (doc/verification.rst, section "Mutants").

## Build and test

```
bash .ci/run       # the test command, which runs make ci
make               # rebuilds every result of the flow, to the GDS with seal ring and fill
make signoff       # the whole sign-off from a clean build, then make own-checks
make own-checks    # the project's own checks on a built layout
make pictures      # cells by unit, the CLK tree and the routed layout, as PNG
make power         # power of the three workloads at the typical and slow corners, after make signoff
make views         # GDS, LEF, Liberty, netlist, SPEF and SDC for integration, with a manifest
make eco-gds       # repair on the routed layout as its own flow variant, and its GDS (not part of make signoff)
```

`make ci` runs the testbench with coverage and mutants, the model's own tests, the four-state simulation, the output stage's unit test, the proof of the mute condition, the floorplan and scan checks on the placed design and the early sign-off of the constraints.
The model's own tests run with `python3 model/test_model.py`.

## Tools

* OpenROAD-flow-scripts, with OpenROAD and Yosys (`read_slang` built in)
* SymbiYosys (`sby`) with Yices, for the proof in `make ci`
* Verilator and Icarus Verilog
* KLayout
* Python 3 with NumPy
* the IHP SG13G2 PDK
* the sign-off command `signoff`; signed off means `SIGNOFF PASS` from the sign-off command and every check of `make own-checks` passing, in one run of `make signoff`
