#!/bin/bash
# Memory BIST simulation of a netlist through the TAP, zero-delay in Verilator or with the layout's delays in Icarus
# usage: scripts/mbist_gate.sh [options] NETLIST.v
#   -s MEMORY        give memory MEMORY (0 to 7, in FAIL bit order) one cell that always reads 1
#   -c CORNER        slow or fast: simulate with delays written from -d and -p
#   -d DATABASE.odb  layout that NETLIST.v was written from
#   -p FILE.spef     extracted parasitics of that layout at CORNER
#   -o FOLDER        work folder (default build/gatesim)
set -euo pipefail

project="$(cd "$(dirname "$0")/.." && pwd)"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
threads="${GATESIM_THREADS:-4}"
work="$project/build/gatesim"
stuck=""
corner=""
database=""
parasitics=""

fail() {
    echo "FAIL mbist gate: $*"
    exit 1
}

while getopts "s:c:d:p:o:" option; do
    case "$option" in
        s) stuck="$OPTARG" ;;
        c) corner="$OPTARG" ;;
        d) database="$(realpath -m "$OPTARG")" ;;
        p) parasitics="$(realpath -m "$OPTARG")" ;;
        o) work="$(realpath -m "$OPTARG")" ;;
        *) fail "unknown option" ;;
    esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] || fail "give exactly one netlist"
netlist="$(realpath -m "$1")"
[ -s "$netlist" ] || fail "no netlist at $netlist"
case "$stuck" in
    ""|[0-7]) ;;
    *) fail "memory $stuck is not 0 to 7" ;;
esac
case "$corner" in
    "") ;;
    slow) liberty_corner=slow_1p08V_125C; io_corner=slow_1p08V_3p0V_125C; sram_corner=slow_1p08V_125C ;;
    fast) liberty_corner=fast_1p32V_m40C; io_corner=fast_1p32V_3p6V_m40C; sram_corner=fast_1p32V_m55C ;;
    *) fail "corner $corner is not slow or fast" ;;
esac
if [ -n "$corner" ]; then
    [ -r "$database" ] || fail "-c needs the layout database (-d)"
    [ -r "$parasitics" ] || fail "-c needs the extracted parasitics (-p)"
fi
mkdir -p "$work"
name="$(basename "${netlist%.*}")"
run="mbist_$name${corner:+_$corner}${stuck:+_stuck$stuck}"
macros=(RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist)
sram="$kit/sg13g2_sram/verilog"
sram_models=(
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)

# Stuck cell
# Address 90, bit 7 of the chosen memory is set again at every falling edge of CLK, so a 0 written
# there reads back as 1 at the next read of that address.
include="$work/include_$run"
mkdir -p "$include"
if [ -n "$stuck" ]; then
    instances=(u_core.u_bq.u_coef_ram u_core.u_lms.u_smodel_ram
               u_core.u_lms.u_lane_0.u_weight_ram u_core.u_lms.u_lane_0.u_hist_ram
               u_core.u_lms.u_lane_1.u_weight_ram u_core.u_lms.u_lane_1.u_hist_ram
               u_core.u_lms.u_lane_2.u_weight_ram u_core.u_lms.u_lane_2.u_hist_ram)
    instance="${instances[$stuck]}.u_macro"
    case "$instance" in
        *weight_ram*) array="i_SRAM_2P_behavioral_bm_bist.mem_arr" ;;
        *) array="i_SRAM_1P_behavioral_bm_bist.memory" ;;
    esac
    if [ -n "$corner" ]; then
        path="dut.$(echo "$instance" | sed 's/\./_D_/g').$array"
    else
        path="dut.\\$instance .$array"
    fi
    cat > "$include/mbist_stuck.svh" <<EOF
// Written by scripts/mbist_gate.sh
localparam int STUCK_MEMORY = $stuck;
localparam int STUCK_ADDRESS = 90;
localparam int STUCK_BIT = 7;

always @(negedge clk) begin
    $path[STUCK_ADDRESS][STUCK_BIT] = 1'b1;
end
EOF
fi
defines=()
[ -n "$stuck" ] && defines=(+define+MBIST_STUCK)

# Zero-delay run
# Cells from the typical Liberty view as in the shift simulation, SRAMs from the kit's models.
# The SRAM models need FUNCTIONAL here, because their other branch clocks the core through the
# delayed signals of timing checks, which Verilator leaves undriven.
if [ -z "$corner" ]; then
    cells="$work/sg13g2_stdcell_liberty.v"
    if [ ! -s "$cells" ] || [ "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" -nt "$cells" ]; then
        yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $cells.tmp" \
            > "$work/cells.log" 2>&1 || fail "yosys could not read the Liberty view, see $work/cells.log"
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

    build="$work/obj_$run"
    verilator --binary --timing -j "$threads" --Mdir "$build" --top-module mbist_gate_tb \
        --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
        +define+FUNCTIONAL "${defines[@]}" -I"$include" -o mbist_gate \
        "$cells" "${sram_models[@]}" "$netlist" "$project/tb/mbist_gate_tb.sv" \
        > "$build.verilator.log" 2>&1 || fail "Verilator could not build the bench, see $build.verilator.log"
    echo "MBIST run: $netlist, zero delay (Verilator)${stuck:+, stuck cell in memory $stuck}"
    start=$(date +%s)
    "$build/mbist_gate" +verilator+rand+reset+2 +verilator+seed+7 > "$work/$run.log" 2>&1 || true
    grep -v '^- ' "$work/$run.log" || true
    echo "simulation: $(( $(date +%s) - start )) s"
    grep -q '^PASS mbist gate' "$work/$run.log" || fail "see $work/$run.log"
    exit 0
fi

# Layout delays
# OpenSTA writes the SDF from the extracted parasitics, one corner per session.
sdf="$work/${name}_$corner.sdf"
if [ ! -s "$sdf.raw" ] || [ "$database" -nt "$sdf.raw" ] || [ "$parasitics" -nt "$sdf.raw" ]; then
    cat > "$work/write_sdf_$corner.tcl" <<TCL
read_db {$database}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$liberty_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro {${macros[*]}} {
    read_liberty $kit/sg13g2_sram/lib/\${macro}_$sram_corner.lib
}
read_spef {$parasitics}
create_clock -name clk -period 7.2338 [get_ports clk]
create_clock -name tck -period 100.0 [get_ports tck]
create_clock -name sclk -period 50.0 [get_ports spi_sclk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]
write_sdf -include_typ -digits 4 -no_timestamp {$sdf.raw}
TCL
    openroad -no_init -no_splash -threads "$threads" -exit "$work/write_sdf_$corner.tcl" > "$work/write_sdf_$corner.log" 2>&1 \
        || fail "write_sdf failed, see $work/write_sdf_$corner.log"
    [ -s "$sdf.raw" ] || fail "no SDF from $work/write_sdf_$corner.tcl"
fi

# SDF for Icarus
# Icarus resolves neither OpenSTA's escaped names (u_core\.u_bq\.x) nor instances that only the
# layout holds (bond pads, antenna diodes). It has no delay from a top-level port to a pad pin or
# to one bit of an SRAM bus pin, and the kit's three-state pad model has no path from c2p_en.
# Escaped names therefore become plain ones in both files, and those entries are dropped. Icarus
# checks no timing, so TIMINGCHECK goes too. It needs about 20 ms to annotate each entry, so
# interconnect delays under 10 ps (most of them, median 1 ps) are left out. Its SDF reader takes no
# bus bit in an IOPATH either, so each SRAM output bus gets one IOPATH with the largest delay of its
# bits. The Liberty views have no arc from the BIST clocks, whose reads take the same path, so each
# clock's delay is given to its BIST clock too.
plain="$work/${name}_${corner}_plain.v"
python3 - "$netlist" "$sdf.raw" "$plain" "$sdf" > "$work/${name}_${corner}_names.log" 2>&1 <<'PYTHON' \
    || { cat "$work/${name}_${corner}_names.log"; fail "could not rename $netlist and its SDF"; }
import re
import sys

netlist_in, sdf_in, netlist_out, sdf_out = sys.argv[1:5]
table = str.maketrans({'.': '_D_', '[': '_L_', ']': '_R_', '$': '_S_'})

text = re.sub(r'\\(\S+)\s', lambda match: match.group(1).translate(table) + ' ', open(netlist_in).read())
open(netlist_out, 'w').write(text)
instances = set(re.findall(r'^\s*[A-Za-z_]\w*\s+([A-Za-z_]\w*)\s*\(', text, re.M))

escapes = {r'\.': '_D_', r'\[': '_L_', r'\]': '_R_', r'\$': '_S_'}
sdf = re.sub(r'\\[.\[\]$]', lambda match: escapes[match.group(0)], open(sdf_in).read())
sdf = re.sub(r'\((VOLTAGE|PROCESS|TEMPERATURE) [^)]*\)\n', '', sdf)


def known(pin_path):
    return '/' in pin_path and pin_path.rsplit('/', 1)[0] in instances and '[' not in pin_path


kept = []
dropped_cells = dropped_wires = small_wires = enables = 0
for block in re.split(r'\n(?= \(CELL\n)', sdf):
    instance = re.search(r'\(INSTANCE ?([^)]*)\)', block)
    if instance and instance.group(1) and instance.group(1) not in instances:
        dropped_cells += 1
        continue
    lines = []
    checks = False
    buses = {}
    for line in block.split('\n'):
        bus_path = re.match(r'\s*\(IOPATH (\w+) (\w+)\[\d+\] (\(.*\)) (\(.*\))\)$', line)
        if bus_path:
            triples = [[float(value) for value in triple.strip('()').split(':')] for triple in bus_path.group(3, 4)]
            key = bus_path.group(1, 2)
            previous = buses.get(key, triples)
            buses[key] = [[max(a, b) for a, b in zip(old, new)] for old, new in zip(previous, triples)]
            continue
        if buses and line.strip() == ')':
            for (source, bus), triples in buses.items():
                delays = ' '.join('(' + ':'.join(f'{value:.4f}' for value in triple) + ')' for triple in triples)
                for clock in (source, source.replace('_CLK', '_BIST_CLK')):
                    lines.append(f'    (IOPATH {clock} {bus} {delays})')
            buses = {}
        if line.strip() == '(TIMINGCHECK':
            checks = True
        if checks:
            checks = line.rstrip() != '  )'
            continue
        if re.match(r'\s*\(IOPATH c2p_en pad ', line):
            enables += 1
            continue
        wire = re.match(r'\s*\(INTERCONNECT (\S+) (\S+) ', line)
        if wire and not (known(wire.group(1)) and known(wire.group(2))):
            dropped_wires += 1
            continue
        if wire and max(float(value) for value in re.findall(r'[-\d.]+(?=[:)])', line)) < 0.01:
            small_wires += 1
            continue
        lines.append(line)
    kept.append('\n'.join(lines))
open(sdf_out, 'w').write('\n'.join(kept))
print(f"SDF for Icarus: {len(instances)} instances in the netlist; {dropped_cells} cells, {dropped_wires} "
      f"interconnects and {enables} pad enable paths that Icarus cannot take dropped, {small_wires} "
      f"interconnects under 10 ps left out")
PYTHON
cat "$work/${name}_${corner}_names.log"

# Icarus with the kit's cell and SRAM models
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
)
simulation="$work/$run.vvp"
iverilog -g2012 -gspecify -ginterconnect -DSDF_ANNOTATE "${defines[@]/+define+/-D}" -I"$include" -o "$simulation" \
    -s mbist_gate_tb "${models[@]}" "${sram_models[@]}" "$plain" "$project/tb/mbist_gate_tb.sv" \
    > "$work/$run.iverilog.log" 2>&1 || fail "Icarus could not build the bench, see $work/$run.iverilog.log"
echo "MBIST run: $netlist with $corner delays from $parasitics (Icarus)${stuck:+, stuck cell in memory $stuck}"
start=$(date +%s)
vvp -n "$simulation" +sdf="$sdf" > "$work/$run.log" 2>&1 || true
grep -v 'NULL handle' "$work/$run.log" | grep -v '^SDF' || true
echo "simulation with annotation: $(( $(date +%s) - start )) s"
errors=$(grep -c '^SDF ERROR' "$work/$run.log" || true)
[ "$errors" -eq 0 ] || fail "$errors SDF errors, see $work/$run.log"
grep -q '^PASS mbist gate' "$work/$run.log" || fail "see $work/$run.log"
