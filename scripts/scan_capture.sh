#!/bin/bash
# Scan capture simulation of a netlist, zero-delay in Verilator or with the layout's delays in Icarus
# usage: scripts/scan_capture.sh [options] NETLIST.v
#   -r REFERENCE.v   netlist whose chains and zero-delay captures give the expected responses
#                    (default NETLIST.v itself)
#   -c CORNER        slow or fast: simulate NETLIST.v with delays written from -d and -p
#   -d DATABASE.odb  layout that NETLIST.v was written from
#   -p FILE.spef     extracted parasitics of that layout at CORNER
#   -n PATTERNS      number of patterns (default 32)
#   -j PARTS         with -c, split the patterns over PARTS simulations run side by side (default 1)
#   -f               flip one captured bit in the scan run
#   -o FOLDER        work folder (default build/gatesim)
set -euo pipefail

project="$(cd "$(dirname "$0")/.." && pwd)"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
threads="${GATESIM_THREADS:-4}"
work="$project/build/gatesim"
reference=""
corner=""
database=""
parasitics=""
patterns=32
parts=1
flip=0

fail() {
    echo "FAIL scan capture: $*"
    exit 1
}

while getopts "r:c:d:p:n:j:fo:" option; do
    case "$option" in
        r) reference="$(realpath -m "$OPTARG")" ;;
        c) corner="$OPTARG" ;;
        d) database="$(realpath -m "$OPTARG")" ;;
        p) parasitics="$(realpath -m "$OPTARG")" ;;
        n) patterns="$OPTARG" ;;
        j) parts="$OPTARG" ;;
        f) flip=1 ;;
        o) work="$(realpath -m "$OPTARG")" ;;
        *) fail "unknown option" ;;
    esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] || fail "give exactly one netlist"
netlist="$(realpath -m "$1")"
reference="${reference:-$netlist}"
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$reference" ] || fail "no reference netlist at $reference"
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
reference_name="$(basename "${reference%.*}")"
macros=(RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist)

# Zero-delay cell models
# As in the shift simulation: the typical Liberty view, with the clock gates and pads written here.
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

# SRAM black boxes
# Scan loads no SRAM, so the macros read a fixed word in every run, which the reference sees alike.
# Their contents are left to memory BIST.
memories="$work/scan_sram_blackbox.v"
cat > "$memories.new" <<'EOF'
// SRAM black boxes for scan simulation, written by scripts/scan_capture.sh
module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [31:0] A_DIN,
    input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
    input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR,
    input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM);
  assign A_DOUT = 32'h5A3C_96E1;
endmodule
module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [47:0] A_DIN,
    input A_DLY, output [47:0] A_DOUT, input [47:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
    input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR,
    input [47:0] A_BIST_DIN, input [47:0] A_BIST_BM);
  assign A_DOUT = 48'hA5C3_1E69_D287;
endmodule
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [31:0] A_DIN,
    input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
    input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR,
    input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM,
    input B_CLK, input B_MEN, input B_WEN, input B_REN, input [7:0] B_ADDR, input [31:0] B_DIN,
    input B_DLY, output [31:0] B_DOUT, input [31:0] B_BM, input B_BIST_CLK, input B_BIST_EN,
    input B_BIST_MEN, input B_BIST_WEN, input B_BIST_REN, input [7:0] B_BIST_ADDR,
    input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM);
  assign A_DOUT = 32'h3C96_E15A;
  assign B_DOUT = 32'hC369_1EA5;
endmodule
EOF
cmp -s "$memories.new" "$memories" && rm "$memories.new" || mv "$memories.new" "$memories"

# Chains of the reference netlist
# Each chain is followed from its scan_in pad through buffers, delay cells, inverters and lockup
# latches to its scan_out pad. Only flops count as shift stages, and the inversions on the way are
# kept per flop, so the bench can load and read each flop by name.
trace="$work/trace_$reference_name"
mkdir -p "$trace" "$trace.new"
python3 - "$reference" "$trace.new" > "$work/trace_$reference_name.log" 2>&1 <<'EOF' || { cat "$work/trace_$reference_name.log"; fail "chain trace of $reference failed"; }
import re
import sys

netlist_path, out_dir = sys.argv[1], sys.argv[2]
CHAINS = 4
PASS_THROUGH = re.compile(r'^sg13g2_(buf|dlygate)')
INVERTER = re.compile(r'^sg13g2_inv_')
FLOP = re.compile(r'^sg13g2_sdf')
LATCH = re.compile(r'^sg13g2_dl[lh]')


def fail(message):
    print(f"FAIL scan capture: {message}")
    sys.exit(1)


def plain(name):
    return name.lstrip('\\').replace('.', '_D_').replace('[', '_L_').replace(']', '_R_').replace('$', '_S_')


def reference(name, style):
    name = name.lstrip('\\')
    if style == 'plain':
        return 'dut.' + plain(name)
    return f'dut.\\{name} ' if re.search(r'\W', name) else f'dut.{name}'


# Cells and pin nets
text = open(netlist_path).read()
instance_re = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);', re.M | re.S)
pin_re = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^(),{}\s]+)\s*\)')
cells = {}
loads = {}
for match in instance_re.finditer(text):
    master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
    if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
        continue
    pins = {pin: net.strip() for pin, net in pin_re.findall(connections)}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))


def pad(port, pin, pad_master):
    for name, (master, pins) in cells.items():
        if master == pad_master and pins.get('pad') == port:
            return name, pins.get(pin)
    fail(f"no {pad_master} on port {port}")


# Walk
chains = []
for chain in range(CHAINS):
    _, net = pad(f'scan_in[{chain}]', 'p2c', 'sg13g2_IOPadIn')
    out_pad, _ = pad(f'scan_out[{chain}]', 'c2p', 'sg13g2_IOPadOut16mA')
    parity = 0
    elements = []
    counts = {'buffers': 0, 'inverters': 0, 'latches': 0}
    while True:
        found = []
        queue = [(net, parity, 0, 0)]
        seen = set()
        while queue:
            current, current_parity, buffers, inverters = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if (FLOP.match(master) and pin == 'SCD') or (LATCH.match(master) and pin == 'D') \
                        or (name == out_pad and pin == 'c2p'):
                    found.append((name, current_parity, buffers, inverters))
                elif PASS_THROUGH.match(master) and pin == 'A' and 'X' in pins:
                    queue.append((pins['X'], current_parity, buffers + 1, inverters))
                elif INVERTER.match(master) and pin == 'A' and 'Y' in pins:
                    queue.append((pins['Y'], current_parity ^ 1, buffers, inverters + 1))
        if len(found) != 1:
            where = elements[-1][0].lstrip('\\') if elements else f'scan_in[{chain}]'
            fail(f"chain {chain} after {where} (position {len(elements) - 1}): "
                 f"{len(found)} next scan elements, expected one")
        name, parity, buffers, inverters = found[0]
        counts['buffers'] += buffers
        counts['inverters'] += inverters
        if name == out_pad:
            break
        master, pins = cells[name]
        if LATCH.match(master):
            counts['latches'] += 1
        else:
            elements.append((name, parity))
        net = pins.get('Q')
        if net is None or len(elements) + counts['latches'] > len(cells):
            fail(f"chain {chain}: {name} has no Q net, or the chain loops")
    chains.append((elements, parity, counts))

# Every scan flop outside the TAP, on exactly one chain
flops = {name for name, (master, _) in cells.items()
         if FLOP.match(master) and not name.lstrip('\\').startswith('u_core.u_tap.')}
stitched = [name for elements, _, _ in chains for name, _ in elements]
if len(stitched) != len(set(stitched)):
    fail("a flop stands twice in the chains")
missing = flops - set(stitched)
if missing:
    fail(f"{len(missing)} scan flops outside the TAP are on no chain, e.g. {sorted(missing)[0].lstrip(chr(92))}")

# Summary and lengths
with open(f'{out_dir}/chains.txt', 'w') as summary:
    for chain, (elements, parity, counts) in enumerate(chains):
        summary.write(f"chain {chain}: {len(elements)} flops, {counts['latches']} latches, "
                      f"{counts['buffers']} buffers, {counts['inverters']} inverters, "
                      f"{'inverting' if parity else 'non-inverting'}, "
                      f"head {elements[0][0].lstrip(chr(92))}, tail {elements[-1][0].lstrip(chr(92))}\n")
with open(f'{out_dir}/lengths.txt', 'w') as lengths:
    lengths.write(' '.join(str(len(elements)) for elements, _, _ in chains) + '\n')

# Bench includes
header = f"// Written by scripts/scan_capture.sh from {netlist_path}\n"
with open(f'{out_dir}/scan_state.svh', 'w') as state:
    state.write(header)
    state.write("task automatic set_parity();\n")
    for chain, (elements, parity, _) in enumerate(chains):
        state.write(f"    total_parity[{chain}] = 1'b{parity};\n")
        for position, (name, element_parity) in enumerate(elements):
            if element_parity:
                state.write(f"    parity[{chain}][{position}] = 1'b1;\n")
    state.write("endtask\n\ntask automatic deposit_state();\n")
    for chain, (elements, _, _) in enumerate(chains):
        for position, (name, _) in enumerate(elements):
            state.write(f"    {reference(name, 'escaped')}.IQ = image[{chain}][{position}];\n")
    state.write("endtask\n\ntask automatic sample_state();\n")
    for chain, (elements, _, _) in enumerate(chains):
        for position, (name, _) in enumerate(elements):
            state.write(f"    state[{chain}][{position}] = {reference(name, 'escaped')}.Q;\n")
    state.write("endtask\n")

flip_chain = 2
flip_position = len(chains[flip_chain][0]) // 2
flip_name = chains[flip_chain][0][flip_position][0]
for style in ('escaped', 'plain'):
    target = reference(flip_name, style)
    with open(f'{out_dir}/scan_flip_{style}.svh', 'w') as flip:
        flip.write(header)
        flip.write(f'localparam string FLIP_NAME = "{flip_name.lstrip(chr(92))}";\n')
        flip.write(f"localparam int FLIP_CHAIN = {flip_chain};\nlocalparam int FLIP_POSITION = {flip_position};\n\n")
        flip.write(f"task flip_force();\n    flip_value = !{target}.Q;\n    force {target}.Q = flip_value;\nendtask\n\n")
        flip.write(f"task flip_release();\n    release {target}.Q;\nendtask\n")
EOF
for file in "$trace.new"/*; do
    cmp -s "$file" "$trace/$(basename "$file")" || cp "$file" "$trace/"
done
rm -rf "$trace.new"
cat "$trace/chains.txt"
read -r -a lengths < "$trace/lengths.txt"
plusargs=(+length0="${lengths[0]}" +length1="${lengths[1]}" +length2="${lengths[2]}" +length3="${lengths[3]}"
          +patterns="$patterns" +reference="$work/patterns_$reference_name")

# Verilator models
# The reference model has the state tasks and serves the zero-delay scan run of its own netlist.
verilate() {
    local source="$1" build="$2"
    shift 2
    local input
    if [ -x "$build/scan_capture" ]; then
        for input in "$source" "$cells" "$memories" "$project/tb/scan_capture_tb.sv" "$trace/scan_state.svh" \
                "$trace/scan_flip_escaped.svh"; do
            [ "$build/scan_capture" -nt "$input" ] || break
            input=""
        done
        [ -z "$input" ] && return 0
    fi
    rm -rf "$build"
    mkdir -p "$build/include"
    cp "$trace/scan_state.svh" "$build/include/scan_state.svh"
    cp "$trace/scan_flip_escaped.svh" "$build/include/scan_flip.svh"
    verilator --binary --timing -j "$threads" --Mdir "$build" --top-module scan_capture_tb \
        --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
        -I"$build/include" +define+SCAN_FLIP "$@" -o scan_capture \
        "$cells" "$memories" "$source" "$project/tb/scan_capture_tb.sv" \
        > "$build.verilator.log" 2>&1 || fail "Verilator could not build the bench, see $build.verilator.log"
}

reference_build="$work/obj_${reference_name}_reference"
verilate "$reference" "$reference_build" +define+SCAN_REFERENCE
reference_log="$work/reference_$reference_name.log"
echo "reference: $reference"
if ! grep -q "^REFERENCE scan capture: $patterns patterns" "$reference_log" 2>/dev/null \
        || [ "$reference_build/scan_capture" -nt "$reference_log" ]; then
    "$reference_build/scan_capture" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" +write_reference \
        > "$reference_log" 2>&1 || true
fi
grep -v '^- ' "$reference_log" || true
grep -q "^REFERENCE scan capture: $patterns patterns" "$reference_log" || fail "no reference, see $reference_log"
longest=$(printf '%s\n' "${lengths[@]}" | sort -n | tail -1)
for stream in stimulus expected; do
    words=$(grep -c '^[01]' "$work/patterns_$reference_name.$stream" || true)
    [ "$words" -eq $((patterns * longest)) ] || fail "the reference $stream holds $words words, not $((patterns * longest))"
done

flip_args=()
[ "$flip" -eq 1 ] && flip_args=(+flip)
log="$work/scan_capture_$name${corner:+_$corner}$([ "$flip" -eq 1 ] && echo _flip || true).log"

# Zero-delay scan run
if [ -z "$corner" ]; then
    build="$reference_build"
    if [ "$netlist" != "$reference" ]; then
        build="$work/obj_${name}_scan"
        verilate "$netlist" "$build"
    fi
    echo "scan run: $netlist, zero delay (Verilator)"
    start=$(date +%s)
    "$build/scan_capture" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" "${flip_args[@]}" > "$log" 2>&1 || true
    grep -v '^- \|unloaded at' "$log" || true
    echo "simulation: $(( $(date +%s) - start )) s"
    grep -q '^PASS scan capture' "$log" || fail "see $log"
    exit 0
fi

# Layout delays
# OpenSTA writes the SDF from the extracted parasitics, one corner per session.
sdf="$work/scan_${name}_$corner.sdf"
if [ ! -s "$sdf.raw" ] || [ "$database" -nt "$sdf.raw" ] || [ "$parasitics" -nt "$sdf.raw" ]; then
    cat > "$work/scan_write_sdf_$corner.tcl" <<TCL
read_db {$database}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$liberty_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro {${macros[*]}} {
    read_liberty $kit/sg13g2_sram/lib/\${macro}_$sram_corner.lib
}
read_spef {$parasitics}
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name tck -period 100.0 [get_ports tck]
create_clock -name sclk -period 50.0 [get_ports spi_sclk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]
write_sdf -include_typ -digits 4 -no_timestamp {$sdf.raw}
TCL
    openroad -no_init -no_splash -threads "$threads" -exit "$work/scan_write_sdf_$corner.tcl" > "$work/scan_write_sdf_$corner.log" 2>&1 \
        || fail "write_sdf failed, see $work/scan_write_sdf_$corner.log"
    [ -s "$sdf.raw" ] || fail "no SDF from $work/scan_write_sdf_$corner.tcl"
fi

# SDF for Icarus
# Icarus resolves neither OpenSTA's escaped names (u_core\.u_bq\.x) nor instances that only the
# layout holds (bond pads, antenna diodes). It has no delay from a top-level port to a pad pin or
# to one bit of an SRAM bus pin, and the kit's three-state pad model has no path from c2p_en.
# Escaped names therefore become plain ones in both files, and those entries are dropped, along
# with the SRAM black boxes, which have no timing. Icarus checks no timing, so TIMINGCHECK goes too.
# It needs about 20 ms to annotate each entry, so interconnect delays under 10 ps (most of them,
# median 1 ps) are left out.
plain="$work/scan_${name}_${corner}_plain.v"
python3 - "$netlist" "$sdf.raw" "$plain" "$sdf" "RM_IHPSG13_" > "$work/scan_${name}_${corner}_names.log" 2>&1 <<'PYTHON' \
    || { cat "$work/scan_${name}_${corner}_names.log"; fail "could not rename $netlist and its SDF"; }
import re
import sys

netlist_in, sdf_in, netlist_out, sdf_out, dropped_prefix = sys.argv[1:6]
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
    celltype = re.search(r'\(CELLTYPE "([^"]*)"\)', block)
    if instance and instance.group(1) and (instance.group(1) not in instances
                                           or celltype.group(1).startswith(dropped_prefix)):
        dropped_cells += 1
        continue
    lines = []
    checks = False
    for line in block.split('\n'):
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
cat "$work/scan_${name}_${corner}_names.log"

# Icarus with the kit's cell models
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
)
include="$work/include_${name}_${corner}"
mkdir -p "$include"
cp "$trace/scan_flip_plain.svh" "$include/scan_flip.svh"
simulation="$work/scan_${name}_$corner.vvp"
iverilog -g2012 -gspecify -ginterconnect -DSDF_ANNOTATE -DSCAN_FLIP -I"$include" -o "$simulation" -s scan_capture_tb \
    "${models[@]}" "$memories" "$plain" "$project/tb/scan_capture_tb.sv" \
    > "$work/scan_${name}_$corner.iverilog.log" 2>&1 || fail "Icarus could not build the bench, see $work/scan_${name}_$corner.iverilog.log"

# Parts
# Each part replays a slice of the reference streams, from a fresh load, in its own simulation.
echo "scan run: $netlist with $corner delays from $parasitics (Icarus, $parts parts)"
start=$(date +%s)
per_part=$(( (patterns + parts - 1) / parts ))
part_logs=()
for ((part = 0; part * per_part < patterns; part++)); do
    first=$((part * per_part))
    count=$(( patterns - first < per_part ? patterns - first : per_part ))
    slice="$work/patterns_${reference_name}_${corner}_part$part"
    for stream in stimulus expected; do
        sed -n "$((first * longest + 1)),$(((first + count) * longest))p" "$work/patterns_$reference_name.$stream" > "$slice.$stream"
    done
    part_log="${log%.log}_part$part.log"
    part_logs+=("$part_log")
    echo "part $part: patterns $first to $((first + count - 1)), log $part_log"
    vvp -n "$simulation" +sdf="$sdf" +length0="${lengths[0]}" +length1="${lengths[1]}" +length2="${lengths[2]}" \
        +length3="${lengths[3]}" +patterns="$count" +reference="$slice" "${flip_args[@]}" > "$part_log" 2>&1 &
done
wait
echo "simulation with annotation: $(( $(date +%s) - start )) s"

# Totals
compared=0
mismatches=0
errors=0
for part_log in "${part_logs[@]}"; do
    grep -v 'NULL handle\|unloaded at' "$part_log" | grep -v '^SDF' || true
    result=$(grep -E '^(PASS|FAIL) scan capture: [0-9]+ patterns' "$part_log" || true)
    [ -n "$result" ] || fail "no result in $part_log"
    compared=$((compared + $(echo "$result" | sed 's/.*patterns, \([0-9]*\) bits.*/\1/')))
    mismatches=$((mismatches + $(echo "$result" | sed 's/.*compared, \([0-9]*\) mismatches.*/\1/')))
    errors=$((errors + $(grep -c '^SDF ERROR\|NULL handle' "$part_log" || true)))
done
[ "$errors" -eq 0 ] || fail "$errors SDF errors, see ${part_logs[*]}"
[ "$mismatches" -eq 0 ] && [ "$compared" -eq $((patterns * (lengths[0] + lengths[1] + lengths[2] + lengths[3]))) ] \
    || fail "$patterns patterns, $compared bits compared, $mismatches mismatches"
echo "PASS scan capture: $patterns patterns, $compared bits compared, 0 mismatches"
