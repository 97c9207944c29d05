# Madanga-ANC

Madanga-ANC is a standalone hybrid noise-cancellation chip for earbuds in IHP SG13G2, built as one flat level with a ring of 56 pads.
Three PDM microphones feed fixed biquad filters at 384 kHz and a three-lane FxLMS adaptive filter at 96 kHz, and the sum of all paths leaves as a 3.072 MHz PDM stream for the amplifier.
A host sets it up over SPI, and a JTAG TAP controls scan and memory BIST.

![Placed layout of the run of 07:33](runs/place_0733.png)

The design is not signed off.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| timing at 138.24 MHz, all modes, slow and fast corners | no negative slack | setup WNS -0.548 ns in function mode after placement, ideal clocks | place_0733 |
| CLK insertion delay | at most 3.5 ns | not yet measured | |
| CLK skew | at most 0.6 ns | not yet measured | |
| idle standard-cell power | at most 15% of full load | not yet measured | |
| fixed-filter power, cells and SRAMs | at most 60% of full load | not yet measured | |
| static IR drop at 1.25 times full-load power | at most 2% per rail | not yet measured | |
| feedback latency (FB_LATENCY) | at most 72 cycles | 37 cycles | bench, `+test=workload` |
| FxLMS pass (LMS_PASS_CYCLES) | within 1,440 cycles | 790 cycles | bench, `+test=workload` |
| size | about 32,000 cells | 43,755 logic cells | place_0733 |

Run records are kept in `runs/`, and the specification derives the sizes and budgets behind these targets.
Power figures that include the SRAMs will rest on the kit's Liberty views of the macros and are estimates.

## State

The RTL of every unit is written, and the reference model and the top-level testbench with its ten runs are in place, as the document Verification describes.
The flow runs through detailed placement with the planned pad ring, SRAM placement, corridor and power grid.

Open:

* Setup after placement misses by up to 0.55 ns (`spi_cs_n` to `spi_miso`, the CIC comb output, the lane multipliers). The local reset registers that answer the reset recovery paths are not placed yet.
* Scan stitching, clock tree, routing, power, IR drop, DRC and LVS have no results yet.
* The testbench drives the microphones open-loop, and the modulator's clamps and overload recovery cannot be reached from the pins.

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
