# Madanga-ANC

Madanga-ANC is a standalone hybrid noise-cancellation chip for earbuds in IHP SG13G2, built as one flat level with a ring of 56 pads.
Three PDM microphones feed fixed biquad filters at 384 kHz and a three-lane FxLMS adaptive filter at 96 kHz, and the sum of all paths leaves as a 3.072 MHz PDM stream for the amplifier.
A host sets it up over SPI, and a JTAG TAP controls scan and memory BIST.

![Routed layout of run flow_0127](runs/flow_0127_route.png)

The design is not signed off.
The last layout, run flow_0127, judged by `signoff run --record` and `make own-checks` (run signoff_0406), ends in `SIGNOFF FAIL`; every miss stands in `signoff/pending` with its figure.
The last `make signoff` from a clean checkout is run signoff_1923 on commit af95864.

## Targets and results

Figures are from the layout of run flow_0127 and its sign-off run and own checks (run signoff_0406), unless the run column says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| timing at 138.24 MHz, func, shift and bist, slow and fast corners | no negative slack | setup -13.95 ns (slow, 580 endpoints) and -4.85 ns (typical); hold -0.37 ns (fast, 201 endpoints) and -0.40 ns (slow, 26, at the biquad coefficient bank's inputs); shift recovery -0.35 ns (24); not met | signoff_0406 |
| CLK insertion delay from the pad (late, 5% derate) | at most 3.5 ns | 2.14 to 3.97 ns (slow, extracted); flow_1923: 2.83 to 4.91 ns; not met | own clock_tree.tcl, signoff_0406 |
| CLK skew over all sinks (late against early, less common-path pessimism) | at most 0.6 ns | 1.99 ns (slow; 0.09 ns of common-path pessimism removed); flow_1923: 2.31 ns; not met | own clock_tree.tcl, signoff_0406 |
| clock-pin slew at typical | at most 150 ps (sign-off) | 631 ps at ``u_core.u_regs.host_req[2]``, 22 of 7,689 pins over | signoff_0406 |
| idle standard-cell power | at most 15% of full load | 20.33% (8.59 of 42.24 mW, typical corner); flow_1923: 15.78%; not met | own power_ratio.py, signoff_0406 |
| fixed-filter power, cells and SRAMs | at most 60% of full load | 29.68% (estimate) | own power_ratio.py, signoff_0406 |
| full-load power (workload run) | none | 45.42 mW, of it 22.49 mW of clock (typical corner, estimate: SRAMs from their Liberty views) | signoff_0406 |
| static IR drop at full load | at most 1.6% per rail | VDD 0.40%, VSS 0.30% | signoff_0406 |
| DRC, LVS | clean | DRC clean (Metal2 window coverage met with the track fill); LVS passes (27 of 27) | signoff_0406 |
| feedback latency (FB_LATENCY) | at most 72 cycles | 37 cycles | bench `+test=workload` |
| FxLMS pass (LMS_PASS_CYCLES) | within 1,440 cycles | 790 cycles | bench `+test=workload` |
| size | about 44,000 logic cells at 3 lanes (first estimate 32,000; sign-off ceiling 64,000) | 43,225 logic cells, 7,627 registers | signoff_0406 |
| die area | at most 5,607,424 um2 | 5,607,424 um2 (2,368 um square) | signoff_0406 |
| utilization of the placed core | none (52% at the start) | 55.03% | own utilization.tcl, signoff_0406 |
| TopMetal2 spacing TM2.bR | no violation | 0 | own tm2_spacing.py, signoff_0406 |
| scan | four chains, every CLK and SCLK flop | 1,892 + 3 x 1,891 flops, 62 lockup latches; shift through every chain on the final netlist without delays | own check_scan.tcl, scan_shift.sh, signoff_0406 |
| scan capture timing | no negative slack | setup -0.40 ns, hold -0.46 ns (slow) and -0.38 ns (fast); flow_1923: -1.38 and -0.89 ns; not met | own capture_timing.tcl, signoff_0406 |
| coverage | sign-off's bars | lines 98.8%, branches 95.9% | signoff_0406 |
| mutants | 85% (26 of 30) | 26 of 30 with the extra bench (25 by the design's own bench, which binds at a release) | signoff_0406 |

Run records are kept in `runs/`, each with the tool lines it rests on, and the pictures of each full run (cells by unit, the CLK tree, the routed layout) beside them.
Power figures include the SRAMs through the kit's Liberty views of the macros and are estimates.

## State

**RTL freeze:** the RTL is frozen at commit e7fdb60; `rtl/` has not changed since.
From here on an RTL change needs a reason from a report, a review or a failing test.

The last layout is run flow_0127, made in the working build by `make` stage by stage from placement on (synthesis and floorplan unchanged since af95864), and judged by `signoff run --record` and `make own-checks` (run signoff_0406).
It is not a clean-checkout `make signoff`; the last one of those is signoff_1923 on commit af95864.

Changed since flow_1923, each with its reason in its commit:

* The level between the clock tap and the engine gates is built by script (gates at the tap, matched branches of four `sg13g2_buf_16` to each engine, one ungated branch for each unit, balancing cells after the gates), and the own clock check reports late, nominal and common-path figures and the clock-pin slew of every sink.
* Scan chains follow the clock gates' trees, with a lockup latch on each of the 62 crossings.
* The tree stage also repairs shift, capture and bist on their own constraints (`flow/repair_modes.tcl`).
* Metal2 fill bars along the routing tracks (the failing window of flow_1923 reads 26.24% with them).
* Bench: a scan run that catches mutant 16, a closed-loop run, an output-stage unit test and a proof for mutant 24.
* Hand-off: `make power`, `make views`, `make pictures`, gate-level scan capture and MBIST simulations, integration notes.

What is open, each in `signoff/pending` where sign-off or an own check reads it:

* Setup after routing. The worst paths are FxLMS controller nets whose pins lie on both sides of the model bank, so they route round it: on flow_1923 their longest nets run 5 to 7 times the spanning tree of their pins (runs/paths_1923.txt, review case K2). Repair on global-route parasitics took setup from -16.12 to -0.69 ns in a trial at global route, but its incremental routes keep iterating on a standing overflow (flow/route.mk), and a run of it beside flow_0127 stopped with GRT-0116. The ECO stage (flow/eco.tcl, `make eco`, not part of `make signoff`) estimates -0.03 ns on flow_1923 once DRT-1010 is avoided, but its detailed route did not finish in 105 minutes. Timing-driven global placement stops in OpenSTA (an assertion in `RequiredCmp::requiredsSave` under the resizer's rebuffering, iteration 1), a known open issue of OpenSTA (#398).
* The CLK tree: see the targets table. The trunk alone takes 1.43 ns to the tap at global route, so the late insertion cannot meet 3.5 ns with branches and local trees of the plan's size; three small ungated branches have far sinks with long routed wires.
* Idle power rose from 15.78% to 20.33% of full load: the ungated branches of the new clock level are chains of `sg13g2_buf_16` that run in idle, and 264 engine control registers hang straight from the clock (1.53 mW of idle power in flow_1923); a prototype that gates 78 of them has not been through the flow.
* Scan with the layout's delays loses bits at the chain links that miss hold in shift mode.
* At a release sign-off counts the design's own bench only, which catches 25 of 30 mutants (26 with the extra bench's scan run).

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
