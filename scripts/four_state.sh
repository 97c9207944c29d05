#!/bin/bash
# Four-state Icarus simulation of the RTL or of a netlist (NETLIST=file) with the JTAG pins floating
set -euo pipefail
cd "$(dirname "$0")/.."

K=$PDK_ROOT/ihp-sg13g2/libs.ref
out=build/four_state
mkdir -p $out
rm -f $out/sim $out/four_state.log

if [ -n "${NETLIST:-}" ]; then
    design="$NETLIST $K/sg13g2_stdcell/verilog/sg13g2_udp.v $K/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
else
    design=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
    design="$design $K/sg13g2_stdcell/verilog/sg13g2_udp.v $K/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
fi

iverilog -g2012 -gno-assertions -DFUNCTIONAL -o $out/sim \
    -s four_state_tb \
    $K/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $K/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $K/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $K/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $K/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $K/sg13g2_io/verilog/sg13g2_io.v \
    $design tb/four_state_tb.sv 2>&1 | grep -v "warning: Timing checks" || true

vvp -n $out/sim "$@" | tee $out/four_state.log
grep -q "^FOUR-STATE PASS" $out/four_state.log
