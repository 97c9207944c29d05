# Madanga-ANC

Madanga-ANC is a standalone hybrid noise-cancellation chip for earbuds in IHP SG13G2, built as one flat level with a ring of 56 pads.
Three PDM microphones feed fixed biquad filters at 384 kHz and a three-lane FxLMS adaptive filter at 96 kHz, and the sum of all paths leaves as a 3.072 MHz PDM stream for the amplifier.
A host sets it up over SPI, and a JTAG TAP controls scan and memory BIST.

![Routed layout of run flow_1239: lane stack of SRAMs to the east, Metal5 over it](runs/flow_1239.png)

The design is not signed off.
The whole sign-off run on the routed layout (run signoff_1239, commit d03106c) ends in `SIGNOFF FAIL`; every miss stands in `signoff/pending` with its figure.

## Targets and results

Figures are from the layout of run flow_1239 (commit d03106c) and the sign-off run signoff_1239 on it, unless the run column says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| timing at 138.24 MHz, func, shift and bist, slow and fast corners | no negative slack | setup -11.27 ns (slow) and -3.26 ns (typical), fast met; hold -0.85 ns; not met | signoff_1239 |
| CLK insertion delay from the pad | at most 3.5 ns | 3.32 to 5.31 ns (slow, extracted) | own clock_tree.tcl on flow_1239 |
| CLK skew over all sinks | at most 0.6 ns | 2.37 ns (slow, 5% derate included) | own clock_tree.tcl on flow_1239 |
| clock-pin slew at typical | at most 150 ps (sign-off) | 169 ps at one register | signoff_1239 |
| idle standard-cell power | at most 15% of full load | 15.87% (5.98 of 37.67 mW, typical corner); not met | own power_ratio.py on signoff_1239, power_idle |
| fixed-filter power, cells and SRAMs | at most 60% of full load | 26.30% (estimate) | own power_ratio.py on signoff_1239, power_fixed |
| full-load power (workload run) | none | 40.80 mW, of it 17.99 mW of clock (typical corner, estimate: SRAMs from their Liberty views) | signoff_1239 |
| static IR drop at full load | at most 1.6% per rail | VDD 0.31%, VSS 0.26% | signoff_1239 |
| DRC, LVS | clean | DRC: 7 rules fail (Metal2 window coverage 23.66% against 25%, Metal4 and Metal5 over 60%, metal filler off the 5 nm grid), Activ and GatPoly densities met; LVS passes | signoff_1239 |
| feedback latency (FB_LATENCY) | at most 72 cycles | 37 cycles | bench `+test=workload` |
| FxLMS pass (LMS_PASS_CYCLES) | within 1,440 cycles | 790 cycles | bench `+test=workload` |
| size | about 32,000 cells (sign-off ceiling 64,000) | 43,225 logic cells, 7,627 registers | signoff_1239 |
| utilization of the placed core | none (52% at the start) | 54.95% | own utilization.tcl on flow_1239 |
| TopMetal2 spacing TM2.bR | no violation | 0 | own tm2_spacing.py on flow_1239 |
| scan | four chains, every CLK and SCLK flop | 1,892 + 3 x 1,891 flops; all shift through on the final netlist | own check_scan.tcl, scan_shift.sh on flow_1239 |
| scan capture timing | no negative slack | setup -1.46 ns, hold -0.90 ns | own capture_timing.tcl on flow_1239 |
| coverage | sign-off's bars | lines 98.8%, branches 95.9% | signoff_1239 |
| mutants | 85% (26 of 30) | 25 of 30 | signoff_1239 |

Run records are kept in `runs/`, each with the tool lines it rests on.
Power figures include the SRAMs through the kit's Liberty views of the macros and are estimates.

## State

**RTL freeze:** the RTL is frozen at commit e7fdb60; `rtl/` has not changed since.
From here on an RTL change needs a reason from a report, a review or a failing test.
The first candidate is a register stage on the FxLMS controller's buses to the lanes, whose nets detour round the lane stack (run flow_1239, worst setup path).

The committed flow takes the RTL through synthesis, the floorplan with its pad ring and SRAM placement, scan insertion (four chains stitched by location), placement, the clock trunk and tree, global and detailed routing with antenna repair, and a GDS with seal ring, the kit's Activ, GatPoly and TopMetal fill and the project's own metal fill (`scripts/metal_fill.drc`).
The routed layout of flow_1239 has no router marker, no antenna violation and no overflow, and LVS passes.

What is open, each in `signoff/pending`:

* Setup and hold after routing. The flow repairs on placement estimates (scaled to the extracted capacitance), and nets that detour round the lane stack stay on small drivers. The flow's own repair after global routing did not finish (its incremental route was still running 18 minutes later), and the repair on the extracted routed layout stopped in detailed routing on a test copy. The electrical misses (167 slews, 78 capacitances) have the same cause, and 5 clock roots are left at a fanout of 9.
* The CLK tree: 3.3 to 5.3 ns of insertion against 3.5 ns and 2.4 ns of skew against 0.6 ns. The tree builder moves each engine clock gate beside its registers after it has built the gate's tree from the tap, and leaves a long wire to the gate (1.07 ns of slew at a lane gate).
* DRC: the project's metal fill left one Metal2 window at 23.66% (25% needed), put Metal4 and Metal5 over the 60% maximum and placed its shapes off the 5 nm grid. The script now spaces Metal4 and Metal5 wider and anchors its lattices on the grid; sign-off has not judged that yet. Idle power is 15.87% of full load against 15%: the clock tree from the pad to the engine gates keeps running in idle.
* Scan capture timing (setup -1.46 ns, hold -0.90 ns) and five surviving mutants (25 of 30 against 26).

`make signoff` (a clean rebuild to the GDS, the whole sign-off with `--record`, then `make own-checks`) has not been run end to end: the run records above come from `make gds` at commit d03106c, the sign-off run and the own checks started by hand on that build.

## Build and test

```
bash .ci/run       # the test command, which runs make ci
make               # rebuilds every result of the flow, to the GDS with seal ring and fill
make signoff       # the whole sign-off from a clean build, then make own-checks
make own-checks    # the project's own checks on a built layout
```

`make ci` runs the testbench with coverage and mutants, the model's own tests, the four-state simulation, the floorplan and scan checks on the placed design and the early sign-off of the constraints.
The model's own tests run with `python3 model/test_model.py`.

## Tools

* OpenROAD-flow-scripts, with OpenROAD and Yosys (`read_slang` built in)
* Verilator and Icarus Verilog
* KLayout
* Python 3 with NumPy
* the IHP SG13G2 PDK
* the sign-off command `signoff`, whose verdict `SIGNOFF PASS` is the only one that means signed off
