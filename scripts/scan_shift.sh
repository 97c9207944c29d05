#!/bin/bash
# Scan shift simulation of the stitched netlist
# usage: scripts/scan_shift.sh [NETLIST.v | DATABASE.odb] [CHAIN_RECORD], by default the flow's
# placed database and the record that flow/scan_stitch.tcl wrote beside its reports; SCAN_WORK
# names the work folder (build/scan by default)
set -euo pipefail

project="$(cd "$(dirname "$0")/.." && pwd)"
flow="$project/build/flow"
input="$(realpath -m "${1:-$flow/results/ihp-sg13g2/madanga/base/3_place.odb}")"
record="$(realpath -m "${2:-$flow/reports/ihp-sg13g2/madanga/base/scan_chains.txt}")"
work="${SCAN_WORK:-$project/build/scan}"
threads="${SCAN_THREADS:-2}"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
name="$(basename "${input%.*}")"

fail() {
    echo "FAIL scan shift: $*"
    exit 1
}

[ -r "$input" ] || fail "no netlist or database at $input"
[ -r "$record" ] || fail "no chain record at $record"
mkdir -p "$work"

# Netlist
# Bond pads are layout only and have no model, so they are left out of the netlist.
netlist="$input"
if [ "${input##*.}" = "odb" ]; then
    netlist="$work/$name.v"
    cat > "$work/write_netlist.tcl" <<EOF
read_db {$input}
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[\$inst getMaster] getName}]] {
    if {[regexp {^(bondpad|sg13g2_fill_|sg13g2_decap_|sg13g2_Filler|sg13g2_Corner)} \$master]} {
        lappend physical \$master
    }
}
write_verilog -remove_cells \$physical {$netlist}
EOF
    openroad -no_init -no_splash -threads "$threads" -exit "$work/write_netlist.tcl" > "$work/$name.write_netlist.log" 2>&1 \
        || fail "write_verilog failed, see $work/$name.write_netlist.log"
fi
[ -s "$netlist" ] || fail "empty netlist $netlist"

# Chain lengths and lockup latches from the record, which must account for every scan flop
# outside the TAP and every lockup latch
read -r -a lengths <<< "$(sed -n 's/^chain [0-9]*: \([0-9]*\) flops.*/\1/p' "$record" | tr '\n' ' ')"
[ "${#lengths[@]}" -eq 4 ] || fail "the record $record gives ${#lengths[@]} chains, not 4"
read -r -a latches <<< "$(sed -n 's/^chain [0-9]*: .* \([0-9]*\) lockup latches.*/\1/p' "$record" | tr '\n' ' ')"
[ "${#latches[@]}" -eq 4 ] || fail "the record $record gives lockup latches for ${#latches[@]} chains, not 4"
recorded=$(( lengths[0] + lengths[1] + lengths[2] + lengths[3] ))
flops=$(grep -E '^ *sg13g2_sdf[a-z0-9_]+ ' "$netlist" | grep -vc 'u_core\.u_tap\.' || true)
[ "$recorded" -eq "$flops" ] || fail "the record holds $recorded flops, the netlist $flops scan flops outside the TAP"
recorded_latches=$(( latches[0] + latches[1] + latches[2] + latches[3] ))
netlist_latches=$(grep -Ec '^ *sg13g2_dllrq_[0-9]+ ' "$netlist" || true)
[ "$recorded_latches" -eq "$netlist_latches" ] \
    || fail "the record holds $recorded_latches lockup latches, the netlist $netlist_latches"

# Cell models
# Standard cells come from the typical Liberty view. It gives no function for the integrated
# clock gates, and the kit's pad models declare the pad of an input cell as inout, which
# Verilator refuses on a top-level input, so those are written here.
liberty="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
cells="$work/sg13g2_stdcell_liberty.v"
if [ ! -s "$cells" ] || [ "$liberty" -nt "$cells" ] || [ "$0" -nt "$cells" ]; then
    yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells.tmp" > "$work/cells.log" 2>&1 \
        || fail "yosys could not read $liberty, see $work/cells.log"
    cat >> "$cells.tmp" <<'EOF'
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE) if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadTriOut16mA (output pad, input c2p, input c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
EOF
    mv "$cells.tmp" "$cells"
fi

sram="$kit/sg13g2_sram/verilog"
models=(
    "$cells"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)

# Build and run
build="$work/obj_$name"
log="$work/$name.scan_shift.log"
verilator --binary --timing -j "$threads" --Mdir "$build" --top-module scan_shift_tb \
    --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -o scan_shift "${models[@]}" "$netlist" "$project/tb/scan_shift_tb.sv" > "$work/$name.verilator.log" 2>&1 \
    || fail "Verilator could not build the bench, see $work/$name.verilator.log"

"$build/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 \
    +length0="${lengths[0]}" +length1="${lengths[1]}" +length2="${lengths[2]}" +length3="${lengths[3]}" \
    +latches0="${latches[0]}" +latches1="${latches[1]}" +latches2="${latches[2]}" +latches3="${latches[3]}" \
    > "$log" 2>&1 || true
cat "$log"
grep -q '^PASS scan shift' "$log" || fail "see $log"
