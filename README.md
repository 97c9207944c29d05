# Madanga-ANC

Madanga-ANC is a standalone hybrid noise-cancellation chip for earbuds in IHP SG13G2, built as one flat level with a ring of 56 pads.
Three PDM microphones feed fixed biquad filters at 384 kHz and a three-lane FxLMS adaptive filter at 96 kHz, and the sum of all paths leaves as a 3.072 MHz PDM stream for the amplifier.
A host sets it up over SPI, and a JTAG TAP controls scan and memory BIST.

![Layout after the clock tree, not routed (run cts_0913)](runs/cts_0913.png)

The design is not signed off.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| timing at 138.24 MHz, all modes, slow and fast corners | no negative slack | function mode after the clock tree: setup WNS -0.122 ns, hold +0.055 ns (flow_1003); after routing, unrepaired: setup -11.07 ns, hold -1.18 ns (flow_1058); not signed off | flow_1003, flow_1058 |
| CLK insertion delay | at most 3.5 ns | 3.98 ns (flow estimate after the tree, not routed) | flow_1003 |
| CLK skew | at most 0.6 ns | 0.54 ns spread of sink arrivals (flow estimate, not routed) | flow_1003 |
| idle standard-cell power | at most 15% of full load | not yet measured | |
| fixed-filter power, cells and SRAMs | at most 60% of full load | not yet measured | |
| static IR drop at 1.25 times full-load power | at most 2% per rail | not yet measured | |
| feedback latency (FB_LATENCY) | at most 72 cycles | 37 cycles | bench `+test=workload`, commit 3237262 |
| FxLMS pass (LMS_PASS_CYCLES) | within 1,440 cycles | 790 cycles | bench `+test=workload`, commit 3237262 |
| size | about 32,000 cells (sign-off ceiling 64,000) | 43,755 logic cells | synthesis_0733 |

Run records are kept in `runs/`, and the specification derives the sizes and budgets behind these targets.
Power figures that include the SRAMs will rest on the kit's Liberty views of the macros and are estimates.

## State

The RTL of every unit is written and has not been frozen.
The testbench passes all ten runs on the RTL, with line and branch coverage passing, and the
mutant check catches 25 of 30 mutants against a bar of 26 (listed in `signoff/pending`).
The committed flow runs through placement (setup WNS -0.125 ns), the clock tree and routing,
with four scan chains of 1,891 flops, and `bash .ci/run` passed on a fresh clone in about
18 minutes.

Open, each listed in `signoff/pending`:

* The first routed layout (run flow_1058) is clean for the router and for antennas, but its
  timing after routing is far off (setup WNS -11.07 ns, hold -1.18 ns), because nothing repairs
  the long routed nets yet. No whole sign-off run has read it, so DRC, LVS, power, IR drop and
  the TopMetal2 check have no result on the chip. The RTL is not frozen.
* CLK insertion delay is 3.98 ns against 3.5 ns.
* Scan capture timing has run only on a placed database.
* Five mutants survive; none of them changes what is seen at the pins in function mode.
* The testbench drives the microphones open-loop, and the modulator's clamps and overload recovery
  cannot be reached from the pins.

## Build and test

```
bash .ci/run       # the test command, which runs make ci
make               # rebuilds every result of the flow
make signoff       # the whole sign-off from a clean build
```

The model's own tests run with `python3 model/test_model.py`.

## Tools

* OpenROAD-flow-scripts, with OpenROAD and Yosys (`read_slang` built in)
* Verilator and Icarus Verilog
* KLayout
* Python 3 with NumPy
* the IHP SG13G2 PDK
* the sign-off command `signoff`, whose verdict `SIGNOFF PASS` is the only one that means signed off
