# Madanga-ANC

Madanga-ANC is a standalone hybrid noise-cancellation chip for earbuds in IHP SG13G2, built as one flat level with a ring of 56 pads.
Three PDM microphones feed fixed biquad filters at 384 kHz and a three-lane FxLMS adaptive filter at 96 kHz, and the sum of all paths leaves as a 3.072 MHz PDM stream for the amplifier.
A host sets it up over SPI, and a JTAG TAP controls scan and memory BIST.

![Routed layout of run flow_0737](runs/flow_0737_route.png)

## Release 1.0

Release 1.0 is commit a34a67b.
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

Figures are from run flow_0737 and its sign-off run and own checks (signoff_0737), commit 284b58c, unless the run column says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| timing at 138.24 MHz, func, shift and bist, slow and fast corners | no negative slack | setup -0.037 ns (slow, 2 endpoints, an SRAM read in lane 0); hold -0.113 ns (slow, 4 endpoints) and -0.081 ns (fast, 8), all at SRAM BIST address inputs; recovery and removal met; not met | signoff_0737 |
| clock-pin slew | at most 150 ps (sign-off) | met at every corner and mode | signoff_0737 |
| CLK insertion delay from the pad (late, 5% derate) | at most 3.5 ns | 2.03 to 3.10 ns (slow, extracted); met (flow_0127: 2.14 to 3.97 ns) | own clock_tree.tcl, signoff_0737 |
| CLK skew over all sinks (late against early, less common-path pessimism) | at most 0.6 ns | 1.218 ns (slow; 0.097 ns of common-path pessimism removed), set by the BIST clock pins of the coefficient and model banks at 1.79 ns; not met (flow_0127: 1.99 ns) | own clock_tree.tcl, signoff_0737 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met | signoff_0737 |
| idle standard-cell power | at most 15% of full load | 20.81% (7.949 of 38.190 mW, typical corner); not met (flow_0127: 20.33%) | own power_ratio.py, signoff_0737 |
| fixed-filter power, cells and SRAMs | at most 60% of full load | 31.60% (estimate) | own power_ratio.py, signoff_0737 |
| full-load power (workload run) | none | 41.07 mW in sign-off's power check; 40.93 mW in `make power`, of it 18.37 mW of clock network (typical corner, estimate: SRAMs from their Liberty views); flow_0127: 45.42 mW | signoff_0737, power_0737 |
| static IR drop at full load | at most 1.6% per rail | VDD 0.32%, VSS 0.26% | signoff_0737 |
| DRC, LVS | clean | DRC clean; LVS passes (27 of 27) | signoff_0737 |
| feedback latency (FB_LATENCY) | at most 72 cycles | 37 cycles | bench `+test=workload` |
| FxLMS pass (LMS_PASS_CYCLES) | within 1,440 cycles | 790 cycles | bench `+test=workload` |
| size | about 44,000 logic cells at 3 lanes (first estimate 32,000; sign-off ceiling 64,000) | 43,225 logic cells, 7,627 registers (sign-off allows 1.5 times its planned 64,000) | signoff_0737 |
| die area | at most 5,607,424 um2 | 5,607,424 um2 (2,368 um square) | signoff_0737 |
| utilization of the placed core | none (52% at the start) | 54.97% | own utilization.tcl, signoff_0737 |
| TopMetal2 spacing TM2.bR | no violation | 0 | own tm2_spacing.py, signoff_0737 |
| scan | four chains, every CLK and SCLK flop | 1,892 + 3 x 1,891 flops, 62 lockup latches; shift through every chain and capture of 32 patterns (242,080 bits, 0 mismatches) on the final netlist without delays | own check_scan.tcl, scan_shift.sh, signoff_0737; scan_capture.sh (runs/gatesim_0737.rst) |
| scan capture timing | no negative slack | setup 0.655 ns; hold -0.167 ns (slow) and -0.111 ns (fast) at one SRAM BIST address input; not met | own capture_timing.tcl, signoff_0737 |
| coverage | sign-off's bars | lines 98.8%, branches 95.9% | signoff_0737 |
| mutants | 85% (26 of 30) | 26 of 30 with the extra bench, 25 by the design's own bench, which binds at a release | signoff_0737 |

Run records are kept in `runs/`, each with the tool lines it rests on, and the pictures of each full run (cells by unit, the CLK tree, the routed layout) beside them.
Power figures include the SRAMs through the kit's Liberty views of the macros and are estimates.

## State

**RTL freeze:** the RTL is frozen at commit e7fdb60; `rtl/` has not changed since.
From here on an RTL change needs a reason from a report, a review or a failing test.

Changed since flow_0127 (setup -13.95 ns), each with its reason in its commit:

* Placement fences (`flow/unit_fences.tcl`): during global placement each FxLMS lane stays in its own SRAM channel and the controller under the model bank, whose pins face it. Before, the placer had split the controller across the model bank and the lanes across two channels each, and their nets routed round the banks. Setup at global route went from -16.83 to -2.27 ns and the routed wire fell by 11%.
* Repair on global-route parasitics in the flow, which the routing detours had kept from finishing: -2.27 to -0.41 ns at global route in 14 minutes.
* Clock leaves whose sinks lie beyond an SRAM from their driver get a buffer on that side; every clock pin now meets 150 ps.

Changed after release 1.0, not yet through a full run:

* Before the balancing, each SRAM's BIST clock pin moves to the net of its functional clock pin (`flow/post_cts.tcl`), so that both get the same delay cells. On the placed design of flow_0737, judged after global route on estimated wires, the own clock check's skew fell from 1.12 to 0.74 ns, still over 0.6 ns.

What is open, each in `signoff/pending` where sign-off or an own check reads it:

* The two setup endpoints and the SRAM BIST hold misses above. The ECO stage (`make eco`, not part of `make signoff`) was run on flow_0737 as a trial: on the extracted layout its hold repair reached no miss before its own route, but -0.141 ns after it, and the setup miss, whose cause is the SRAM's clock arrival, is out of its reach (run eco_1015, runs/flow_0737.rst).
* The CLK skew: the balancing leaves the BIST clock pins of the coefficient and model banks on an earlier net than their functional clock pins (1.8 ns against 2.5 to 3.1 ns at the slow corner). Without those pins the spread is about 0.8 ns, still over 0.6 ns (trial on flow_0633).
* Idle power: the ungated branches and local trees of `sg13g2_buf_16` run in idle, and 264 engine control registers hang straight from the clock. A trial tree of `sg13g2_buf_8` and `sg13g2_buf_4` took idle power from 8.71 to 6.39 mW and full load from 40.07 to 33.67 mW (estimates on placement parasitics), 19.0% instead of 21.7%, but made CLK 0.3 to 0.7 ns later; it was not taken.
* Mutants at a release: see above. A probe bench reached none of survivors 12, 18 and 20 at the pins within the specification (doc/verification.rst, section "Mutants").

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
