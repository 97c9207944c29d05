# Madanga-ANC

Madanga-ANC is a standalone hybrid noise-cancellation chip for earbuds in IHP SG13G2, built as one flat level with a ring of 56 pads.
Three PDM microphones feed fixed biquad filters at 384 kHz and a three-lane FxLMS adaptive filter at 96 kHz, and the sum of all paths leaves as a 3.072 MHz PDM stream for the amplifier.
A host sets it up over SPI, and a JTAG TAP controls scan and memory BIST.

![Routed layout of run flow_1827](runs/flow_1827_route.png)

## Latest clean run: flow_1827 (after release 1.0)

`make signoff` from a clean checkout of commit ecd7a5b with an empty build folder (runs flow_1827 and signoff_1827, 18:27 to 23:23, 8 threads) ends in `SIGNOFF FAIL` with 27 checks passed and one failed: electrical, on a single SRAM input pin.
Slack is met in every mode at every corner (worst setup +0.040 ns, worst hold +0.014 ns), and DRC, LVS, clocks, gatesim, power and IR pass.
The design is not signed off.

* Electrical: the model bank's BIST address bit 7 (`u_core.u_lms.u_smodel_ram.u_macro/A_BIST_ADDR[7]`) reads 0.79 ns of slew against the SRAM pin's 0.595 ns at the slow corner, on about 270 um of wire from a `sg13g2_buf_8`. The miss of signoff_1331 (`rebuffer10385`) is gone. The commit after the run (3c918c9) puts a `sg13g2_buf_8` beside the loads of such a net at global route; a trial on the run's global-route database left no pin over its limit apart from output pads, with setup unchanged, but the change has not been through a full run.
* Own clock check: skew 0.806 ns against 0.6 ns; late insertion 3.080 ns passes.
* Idle power 20.79% of full load against 15%.
* At a release sign-off counts the design's own bench only: 25 of 30 mutants against 26.

The record is runs/flow_1827.rst, with the pictures and a second clean run beside it (flow_1835, branch `grt-test-modes`, not merged: a test-mode hold repair at global route that raised scan-shift hold to 0.214 ns but cost 0.086 ns of output setup at `spi_miso`).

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

Figures are from run flow_1827 and its sign-off run and own checks (signoff_1827), commit ecd7a5b, unless the run column says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| timing at 138.24 MHz, func, shift and bist, slow and fast corners | no negative slack | met: setup +0.040 ns (slow, an SRAM read in lane 1), hold +0.014 ns (fast, scan-shift removal, `spi_cs_n` to the SPI shift register), +0.084 ns in function mode; recovery and removal met (signoff_1331: +0.031 and +0.005 ns; signoff_0737: -0.037 and -0.113 ns) | signoff_1827 |
| clock-pin slew | at most 150 ps (sign-off) | met at every corner and mode | signoff_1827 |
| CLK insertion delay from the pad (late, 5% derate) | at most 3.5 ns | 2.47 to 3.08 ns (slow, extracted); met | own clock_tree.tcl, signoff_1827 |
| CLK skew over all sinks (late against early, less common-path pessimism) | at most 0.6 ns | 0.806 ns (slow; 0.096 ns of common-path pessimism removed; nominal 2.354 to 2.933 ns); not met (signoff_1331: 0.786 ns, signoff_0737: 1.218 ns) | own clock_tree.tcl, signoff_1827 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | one SRAM pin over: 0.79 ns of slew against 0.595 ns (slow) at the model bank's `A_BIST_ADDR[7]`; not met (signoff_1331: one net at `rebuffer10385`, now within its limits) | signoff_1827 |
| idle standard-cell power | at most 15% of full load | 20.79% (7.933 of 38.162 mW, typical corner); not met | own power_ratio.py, signoff_1827 |
| fixed-filter power, cells and SRAMs | at most 60% of full load | 31.59% (estimate) | own power_ratio.py, signoff_1827 |
| full-load power (workload run) | none | 41.04 mW in sign-off's power check, of it 18.32 mW of clock network (typical corner, estimate: SRAMs from their Liberty views); `make power` was last run on flow_0737 (40.93 mW) | signoff_1827, power_0737 |
| static IR drop at full load | at most 1.6% per rail | 0.32% on the worse rail | signoff_1827 |
| DRC, LVS | clean | DRC clean; LVS passes (27 of 27) | signoff_1827 |
| feedback latency (FB_LATENCY) | at most 72 cycles | 37 cycles | bench `+test=workload` |
| FxLMS pass (LMS_PASS_CYCLES) | within 1,440 cycles | 790 cycles | bench `+test=workload` |
| size | about 44,000 logic cells at 3 lanes (first estimate 32,000; sign-off ceiling 64,000) | 43,225 logic cells (sign-off allows 1.5 times its planned 64,000) | signoff_1827 |
| die area | at most 5,607,424 um2 | 5,607,424 um2 (2,368 um square) | signoff_1827 |
| utilization of the placed core | none (52% at the start) | 54.97% | own utilization.tcl, signoff_1827 |
| TopMetal2 spacing TM2.bR | no violation | 0 | own tm2_spacing.py, signoff_1827 |
| scan | four chains, every CLK and SCLK flop | 1,892 + 3 x 1,891 flops, 62 lockup latches; shift through every chain on the final netlist without delays; capture of 32 patterns (0 mismatches) on flow_0737's netlist | own check_scan.tcl, scan_shift.sh, signoff_1827; scan_capture.sh (runs/gatesim_0737.rst) |
| scan capture timing | no negative slack | setup 0.659 ns, hold 0.215 ns (slow) and 0.056 ns (fast); met (signoff_0737: hold -0.167 ns) | own capture_timing.tcl, signoff_1827 |
| coverage | sign-off's bars | lines 98.8%, branches 95.9% | signoff_1827 |
| mutants | 85% (26 of 30) | 26 of 30 with the extra bench, 25 by the design's own bench, which binds at a release | signoff_1827 |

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

* After the timing repair at global route, a `sg13g2_buf_1`, `_2` or `_4` that drives a net over its slew or capacitance limit becomes a `sg13g2_buf_8` (`flow/post_global_route.tcl`); it cleared the one electrical miss of signoff_1331. The ECO stage reads the same violation list through `flow/limit_violations.tcl` and has not been run since.

Changed after flow_1827, not yet through a full run:

* At global route, a net over its limit whose driver is no such weaker buffer gets a `sg13g2_buf_8` beside its loads, and the swaps and these buffers go inside one incremental route (commits 3c918c9 and 81e8adb), for the electrical miss of signoff_1827. 3c918c9 alone stopped the global-route stage at the new buffers (run grt_2327, from flow_1827's tree stage), since ORFS sources the hook inside a procedure; 81e8adb looks the block up in the hook, and the hook then passed when sourced inside a procedure on flow_1827's global-route database, but the stage itself has not run again. `make` reruns the flow from the global-route stage.
* The Liberty views of `make views` are written from the function constraints without their driving cell, which write_timing_model counted into every arc (commit 40b7412; on flow_1331's layout at the fast corner, clock-to-output 0.117 ns lower). `make views` ran with it on flow_1827's layout and wrote all 15 files of its manifest; doc/integration.rst and the power tables still quote flow_0737, and `make power` was not rerun.
* A trial tree stage that balances the gates inside the units as groups and lifts the earliest leaves (commit 974b543) read a skew of 0.601 ns on placement estimates at global route against 0.723 ns; it has not been routed and is reverted in the commit after it, so the tree stage is that of flow_1331 and flow_1827.

Changed after flow_1827 as well, none of it yet through a full run:

* STATUS LMS_RUNNING through the last FxLMS pass (RTL, above).
* Scan capture times `scan_en` as a tester input, 0 to 10 ns after the `clk` edge at the pin, in place of holding it low, so its setup before the capture pulse and its hold after each edge are checked at every scan flop and clock gate (commit 338fd4e); the hand-off copy of the capture SDC carries the same timing. `scripts/capture_timing.tcl` reports `scan_en`'s own worst setup and hold at both corners. On a placed database of 338fd4e with ideal clocks they read setup 24.185 and 27.441 ns and hold 1.561 and 0.641 ns (slow and fast, run capture_scan_en, estimate); with a scratch capture SDC whose `scan_en` delay is 45 ns the setup lines fail, as they must. The tree stage's hash now covers the shift, capture and BIST SDCs that its test-mode repair reads.
* Power is taken over the window in which each workload runs (commit 87af668): the bench prints `FIGURE power_window_start_ns` and `power_window_end_ns`, and the power check takes them as `from_ns` and `to_ns` (full load from frame 180 to frame 600, fixed filters from frame 70 to the end, idle from the reset release to the end). Every power figure in this README was averaged from reset to the end of its run, 29% of which is idle in the full-load run and 63% in the fixed-filter run, so the full-load figure is low and the idle ratio high by about that share.
* The global-route hook's incremental route runs on one thread (commits ffe80b9 and 523c10c). In run flow_1039, a clean `make gds` of 3645924, the stage crashed twice at `global_route -end_incremental` (signal 11 in the router's pin access, `FlexPA::genInstRowPattern`), once with the four buffer swaps inside the incremental route and once with them ahead of it.

What is open, each in `signoff/pending` where sign-off or an own check reads it:

* The electrical miss above, until a run shows the pin within its limit.
* The CLK skew: 0.806 ns on the extracted layout of flow_1827. Its spread is that of the local trees below the balanced branches and of the gates inside the units (the biquad's section-state gates, the CIC stage gates), which the tree builder builds each on its own.
* Idle power: the ungated branches and local trees of `sg13g2_buf_16` run in idle, and 264 engine control registers hang straight from the clock. A trial tree of `sg13g2_buf_8` and `sg13g2_buf_4` took idle power from 8.71 to 6.39 mW and full load from 40.07 to 33.67 mW (estimates on placement parasitics), 19.0% instead of 21.7%, but made CLK 0.3 to 0.7 ns later; it was not taken.
* Scan-shift removal of `spi_cs_n` at the SPI registers: +0.014 ns at the fast corner, the thinnest margin of the run. A repair of each test mode's hold on global-route parasitics (branch `grt-test-modes`, run flow_1835) raised it to 0.214 ns, but its hold buffers sit on the stem of `spi_cs_n` that also reaches `spi_miso`, whose function-mode output setup fell to -0.086 ns; it is not merged.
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
make eco           # repair on the routed layout as its own flow variant (not part of make signoff)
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
* the sign-off command `signoff`, whose verdict `SIGNOFF PASS` is the only one that means signed off
