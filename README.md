# Madanga-ANC

Madanga-ANC is a standalone hybrid noise-cancellation chip for earbuds in IHP SG13G2, built as one flat level with a ring of 56 pads.
Three PDM microphones feed fixed biquad filters at 384 kHz and a three-lane FxLMS adaptive filter at 96 kHz, and the sum of all paths leaves as a 3.072 MHz PDM stream for the amplifier.
A host sets it up over SPI, and a JTAG TAP controls scan and memory BIST.

![Routed layout of run flow_1923: lane stack of SRAMs to the east, Metal5 over it](runs/flow_1923.png)

The design is not signed off.
`make signoff` from a clean checkout of commit af95864 (run signoff_1923: the flow to the GDS, the whole sign-off, the own checks) ends in `SIGNOFF FAIL`; every miss stands in `signoff/pending` with its figure.

## Targets and results

Figures are from the layout of run flow_1923 (commit af95864) and the sign-off run and own checks of `make signoff` on it (run signoff_1923), unless the run column says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| timing at 138.24 MHz, func, shift and bist, slow and fast corners | no negative slack | setup -12.58 ns (slow) and -3.97 ns (typical), fast met; hold -0.85 ns; not met | signoff_1923 |
| CLK insertion delay from the pad | at most 3.5 ns | 2.83 to 4.91 ns (slow, extracted) | own clock_tree.tcl, signoff_1923 |
| CLK skew over all sinks | at most 0.6 ns | 2.41 ns (slow, 5% derate included) | own clock_tree.tcl, signoff_1923 |
| clock-pin slew at typical | at most 150 ps (sign-off) | 157 ps at one register | signoff_1923 |
| idle standard-cell power | at most 15% of full load | 15.78% (5.95 of 37.69 mW, typical corner); not met | own power_ratio.py, signoff_1923 |
| fixed-filter power, cells and SRAMs | at most 60% of full load | 26.19% (estimate) | own power_ratio.py, signoff_1923 |
| full-load power (workload run) | none | 40.81 mW, of it 18.00 mW of clock (typical corner, estimate: SRAMs from their Liberty views) | signoff_1923 |
| static IR drop at full load | at most 1.6% per rail | VDD 0.31%, VSS 0.26% | signoff_1923 |
| DRC, LVS | clean | DRC: one rule fails, M2Fil.h (one 800 um window at 22.39% of Metal2 against 25%); every other density, width and spacing rule met; LVS passes | signoff_1923 |
| feedback latency (FB_LATENCY) | at most 72 cycles | 37 cycles | bench `+test=workload` |
| FxLMS pass (LMS_PASS_CYCLES) | within 1,440 cycles | 790 cycles | bench `+test=workload` |
| size | about 44,000 logic cells at 3 lanes (first estimate 32,000; sign-off ceiling 64,000) | 43,225 logic cells, 7,627 registers | signoff_1923 |
| die area | at most 5,607,424 um2 | 5,607,424 um2 (2,368 um square) | flow_1923 (floorplan) |
| utilization of the placed core | none (52% at the start) | 54.95% | own utilization.tcl, signoff_1923 |
| TopMetal2 spacing TM2.bR | no violation | 0 | own tm2_spacing.py, signoff_1923 |
| scan | four chains, every CLK and SCLK flop | 1,892 + 3 x 1,891 flops; all shift through on the final netlist | own check_scan.tcl, scan_shift.sh, signoff_1923 |
| scan capture timing | no negative slack | setup -1.38 ns, hold -0.89 ns | own capture_timing.tcl, signoff_1923 |
| coverage | sign-off's bars | lines 98.8%, branches 95.9% | signoff_1923 |
| mutants | 85% (26 of 30) | 25 of 30 | signoff_1923 |

Run records are kept in `runs/`, each with the tool lines it rests on.
Power figures include the SRAMs through the kit's Liberty views of the macros and are estimates.

## State

**RTL freeze:** the RTL is frozen at commit e7fdb60; `rtl/` has not changed since.
From here on an RTL change needs a reason from a report, a review or a failing test.
The first candidate is a register stage on the FxLMS controller's buses to the lanes, whose nets detour round the lane stack (runs flow_1239 and signoff_1923, worst setup path).

`make signoff` rebuilds the level from a clean checkout: synthesis, the floorplan with its pad ring and SRAM placement, scan insertion (four chains stitched by location), placement, the clock trunk and tree, global and detailed routing with antenna repair, a GDS with seal ring, the kit's Activ, GatPoly and TopMetal fill and the project's own metal fill (`scripts/metal_fill.drc`), then `signoff run --record` in every mode and corner and `make own-checks`.
Run signoff_1923 did so in 2 h 51 min (the flow on 8 threads); its routed layout has no router marker, no antenna violation and no overflow, and LVS passes.

What is open, each in `signoff/pending`:

* Setup and hold after routing. The flow repairs on placement estimates (scaled to the extracted capacitance), and nets that detour round the lane stack stay on small drivers (207 slews and 72 capacitances over their limits come from the same nets). A repair on the extracted routed layout is kept as `flow/eco.tcl` outside the flow: its extraction reads the sign-off's worst slack, but its detailed routing stopped on the nets of SRAM and pad pins (DRT-1010), and with those rerouted its incremental global route did not end in 57 minutes.
* The CLK tree: 2.8 to 4.9 ns of insertion against 3.5 ns and 2.4 ns of skew against 0.6 ns. The flow now buffers each engine gate's output, which took its own estimate of the tree from 3.65-4.18 to 3.16-3.79 ns, but the tree builder moves the gates beside their registers after building the tap tree, so one leaf buffer drives four gates through 3,189 um (0.70 pF) of routed wire (1.08 ns of slew at lane 1's gate), which the flow's estimate with the platform's clock wire values does not see.
* DRC: one Metal2 window at 22.39% against 25%, in the dense logic west of the lane stack, where Metal2 wires leave few gaps wide enough for filler.
* Idle power 15.78% of full load against 15%: the clock tree from the pad to the engine gates keeps running in idle.
* Scan capture timing (setup -1.38 ns, hold -0.89 ns) and five surviving mutants (25 of 30 against 26).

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
