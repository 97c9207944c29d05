#!/bin/bash
# Output stage unit test in Icarus Verilog: modulator clamps, overload reset and FB_LATENCY
# RTL=folder runs it on another copy of the RTL, OUT=folder keeps the build elsewhere
set -euo pipefail
cd "$(dirname "$0")/.."

K=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=${RTL:-rtl}
out=${OUT:-build/out_stage}
mkdir -p "$out"
rm -f "$out/sim" "$out/out_stage.log"

iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$out/sim" -s out_stage_tb \
    $K/sg13g2_stdcell/verilog/sg13g2_udp.v $K/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    "$rtl/clock_gate.sv" "$rtl/out_stage.sv" tb/out_stage_tb.sv 2>&1 | grep -v "sorry: \|warning: Timing checks" || true

vvp -n "$out/sim" | tee "$out/out_stage.log"
grep -q "^OUT-STAGE PASS" "$out/out_stage.log"
