#!/usr/bin/env bash
# ==============================================================================
# scan_shift_sim.sh
# Scan shift simulation through every chain
# ==============================================================================

set -u

NAME=scan_shift_sim
ROOT=$(cd "$(dirname "$0")/.." && pwd)
NETLIST=${1:-}
WORK=${SCAN_WORK:-$ROOT/build/scan_shift}
LIMIT=${SCAN_TIMEOUT:-3600}

fail() {
    echo "$NAME: FAIL, $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

[ -n "$NETLIST" ] || fail "usage: $0 NETLIST (the scanned netlist, e.g. written from the placed database)"
[ -f "$NETLIST" ] || fail "$NETLIST is missing"
NETLIST=$(cd "$(dirname "$NETLIST")" && pwd)/$(basename "$NETLIST")

for tool in iverilog vvp yosys python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

LIB_DIR=$FLOW_HOME/platforms/ihp-sg13g2/lib
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LIBERTY=(
    "$LIB_DIR/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$LIB_DIR/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$LIB_DIR/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)
MODELS=(
    "$SRAM_DIR/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$CELL_DIR/sg13g2_stdcell.v"
    "$CELL_DIR/sg13g2_udp.v"
)
for file in "${LIBERTY[@]}" "${MODELS[@]}" "$ROOT/tb/scan_shift_tb.sv" "$ROOT/tb/scanrx_dut.svh"; do
    [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$WORK" || fail "can't create $WORK"
rm -f "$WORK"/netlist.json "$WORK"/chains.txt "$WORK"/plusargs "$WORK"/delayed_netlist.v \
      "$WORK"/delayed_cells.v "$WORK"/scan.vvp "$WORK"/run.log

# ------------------------------------------------------------------------------
# Netlist as JSON
# ------------------------------------------------------------------------------

read_libraries=""
for file in "${LIBERTY[@]}"; do
    read_libraries="$read_libraries read_liberty -lib $file;"
done
timeout "$LIMIT" yosys -q -l "$WORK/yosys.log" \
    -p "$read_libraries read_verilog $NETLIST; hierarchy -top scanrx; write_json $WORK/netlist.json" \
    > /dev/null 2>&1
status=$?
[ $status -ne 124 ] || fail "reading the netlist timed out after $LIMIT s"
[ $status -eq 0 ] || fail "yosys can't read $NETLIST ($WORK/yosys.log)"

# ------------------------------------------------------------------------------
# Chains and delayed flops
# ------------------------------------------------------------------------------

# Each chain is traced from scan_in[i] through buffers, inverters, delay cells
# and lockup latches to one scan data pin (SCD), then from that flop's Q, until
# scan_out[i] is reached. The flops of chains 0 to 7 must be clocked from
# clk_core and those of chain 8 from clk_apb.
#
# With the kit's models, Icarus can update a flop behind a later branch of a
# zero-delay clock tree after its neighbour has already taken the new value,
# and a shifted bit is lost. Every sequential cell is therefore wrapped with a
# 100 ps delay on its outputs, in a copy of the netlist under the work folder.
timeout "$LIMIT" python3 - "$WORK" "$NETLIST" 0.1 <<'PYTHON'
import collections
import json
import re
import sys

work, netlist_file, delay = sys.argv[1], sys.argv[2], sys.argv[3]
CHAINS = 9
APB_CHAIN = 8


def stop(message):
    print(f"scan_shift_sim: FAIL, {message}")
    sys.exit(1)


design = json.load(open(f"{work}/netlist.json"))["modules"].get("scanrx")
if design is None:
    stop("the netlist has no module scanrx")
ports = design["ports"]
for name in ("scan_in", "scan_out", "clk_core", "clk_apb"):
    if name not in ports:
        stop(f"the netlist has no port {name}")
if len(ports["scan_in"]["bits"]) != CHAINS or len(ports["scan_out"]["bits"]) != CHAINS:
    stop(f"scan_in and scan_out must have {CHAINS} bits")

cells = design["cells"]
loads = collections.defaultdict(list)
driver = {}
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if directions.get(pin) == "input":
                loads[bit].append((name, pin))
            elif directions.get(pin) == "output":
                driver[bit] = (name, pin)

port_bit = {}
for port, entry in ports.items():
    for index, bit in enumerate(entry["bits"]):
        if isinstance(bit, int):
            port_bit[bit] = (port, index)

# Cells that pass the scan bit on unchanged or inverted: (input, output, inverts)
PASSING = [
    (r"sg13g2_(buf|dlygate)\w*", "A", "X", False),
    (r"sg13g2_inv_\w+", "A", "Y", True),
    (r"sg13g2_dl[hl]\w*", "D", "Q", False),
]


def passing(cell_type):
    for pattern, source, target, inverts in PASSING:
        if re.fullmatch(pattern, cell_type):
            return source, target, inverts
    return None


def is_scan_flop(cell):
    directions = cell.get("port_directions", {})
    return "SCD" in directions and ("Q" in directions or "Q_N" in directions)


def reach(bit, parity):
    """Scan data pins and scan_out bits reached from a net through passing cells."""
    found = []
    waiting = [(bit, parity, 0)]
    seen = set()
    while waiting:
        bit, parity, depth = waiting.pop()
        if bit in seen or depth > 64:
            continue
        seen.add(bit)
        if port_bit.get(bit, ("", 0))[0] == "scan_out":
            found.append(("out", port_bit[bit][1], parity))
        for name, pin in loads[bit]:
            cell = cells[name]
            if pin == "SCD" and is_scan_flop(cell):
                found.append(("flop", name, parity))
                continue
            rule = passing(cell["type"])
            if rule and pin == rule[0] and rule[1] in cell["connections"]:
                onward = cell["connections"][rule[1]][0]
                if isinstance(onward, int):
                    waiting.append((onward, parity ^ rule[2], depth + 1))
    return found


def clock_source(bit):
    """The clock port behind a clock pin, through buffers and clock gates."""
    for _ in range(64):
        if bit in port_bit:
            return port_bit[bit][0]
        if bit not in driver:
            return None
        name, pin = driver[bit]
        cell = cells[name]
        if "GCLK" in cell["connections"] and "CLK" in cell["connections"]:
            bit = cell["connections"]["CLK"][0]
        elif passing(cell["type"]) and passing(cell["type"])[0] in cell["connections"]:
            bit = cell["connections"][passing(cell["type"])[0]][0]
        else:
            return None
    return None


lengths, inverts, report = [], [], []
on_chain = set()
for chain in range(CHAINS):
    expected_clock = "clk_apb" if chain == APB_CHAIN else "clk_core"
    sources, flops = [(ports["scan_in"]["bits"][chain], 0)], []
    while True:
        ends = [end for bit, parity in sources if isinstance(bit, int) for end in reach(bit, parity)]
        flop_ends = [end for end in ends if end[0] == "flop"]
        out_ends = [end for end in ends if end[0] == "out"]
        where = f"after {flops[-1]}" if flops else "from scan_in"
        if len(flop_ends) + len(out_ends) > 1:
            stop(f"chain {chain} branches {where} to {len(flop_ends)} scan inputs and {len(out_ends)} scan outputs")
        if out_ends:
            if out_ends[0][1] != chain:
                stop(f"chain {chain} ends at scan_out[{out_ends[0][1]}]")
            parity = out_ends[0][2]
            break
        if not flop_ends:
            stop(f"chain {chain} can't be traced {where}")
        _, name, parity = flop_ends[0]
        if name in on_chain:
            stop(f"chain {chain} reaches {name} a second time")
        on_chain.add(name)
        flops.append(name)
        connections = cells[name]["connections"]
        source = clock_source(connections.get("CLK", [None])[0])
        if source != expected_clock:
            stop(f"chain {chain} holds {name}, clocked from {source}, not {expected_clock}")
        sources = [(connections.get("Q", [None])[0], parity), (connections.get("Q_N", [None])[0], parity ^ 1)]
    if not flops:
        stop(f"chain {chain} holds no flop")
    lengths.append(len(flops))
    inverts.append(parity)
    report.append(f"chain {chain} {expected_clock} length {len(flops)} invert {parity} first {flops[0]} last {flops[-1]}")

unchained = [name for name, cell in cells.items() if is_scan_flop(cell) and name not in on_chain]
with open(f"{work}/chains.txt", "w") as handle:
    handle.write("\n".join(report) + "\n")
    for name in unchained:
        handle.write(f"not on a chain: {name}\n")
if unchained:
    stop(f"{len(unchained)} scan flops are on no chain (first {unchained[0]}, see {work}/chains.txt)")

with open(f"{work}/plusargs", "w") as handle:
    handle.write(" ".join(f"+length{chain}={lengths[chain]} +invert{chain}={inverts[chain]}" for chain in range(CHAINS)) + "\n")

# Delayed wrappers for every sequential cell type of the netlist
sequential = {}
for cell in cells.values():
    connections = cell["connections"]
    if "GCLK" in connections or not any(pin in connections for pin in ("Q", "Q_N")):
        continue
    if any(pin in connections for pin in ("CLK", "GATE", "GATE_N")):
        sequential[cell["type"]] = cell["port_directions"]

lines = ["`timescale 1ns / 1ps", ""]
for cell_type, directions in sorted(sequential.items()):
    pins = sorted(directions)
    lines.append(f"module {cell_type}_delayed ({', '.join(pins)});")
    for pin in pins:
        lines.append(f"    {directions[pin]} {pin};")
    outputs = [pin for pin in pins if directions[pin] == "output"]
    for pin in outputs:
        lines.append(f"    wire {pin}_cell;")
    connections = ", ".join(f".{pin}({pin}_cell)" if pin in outputs else f".{pin}({pin})" for pin in pins)
    lines.append(f"    {cell_type} u_cell ({connections});")
    for pin in outputs:
        lines.append(f"    assign #({delay}) {pin} = {pin}_cell;")
    lines.append("endmodule")
    lines.append("")
with open(f"{work}/delayed_cells.v", "w") as handle:
    handle.write("\n".join(lines))

types = "|".join(re.escape(cell_type) for cell_type in sequential)
instance = re.compile(rf"^(\s*)({types})(\s)")
with open(netlist_file) as source, open(f"{work}/delayed_netlist.v", "w") as target:
    for line in source:
        target.write(instance.sub(lambda match: f"{match.group(1)}{match.group(2)}_delayed{match.group(3)}", line)
                     if types else line)

print(f"traced {CHAINS} chains, lengths {', '.join(map(str, lengths))}")
PYTHON
status=$?
[ $status -ne 124 ] || fail "tracing the chains timed out after $LIMIT s"
[ $status -eq 0 ] || exit 1

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

timeout "$LIMIT" iverilog -g2012 -DFUNCTIONAL -I "$ROOT/tb" -s scan_shift_tb -o "$WORK/scan.vvp" \
    "$ROOT/tb/scan_shift_tb.sv" "$WORK/delayed_cells.v" "$WORK/delayed_netlist.v" "${MODELS[@]}" \
    > "$WORK/compile.all.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$WORK/compile.all.log" > "$WORK/compile.log"
[ $status -ne 124 ] || fail "compilation timed out after $LIMIT s"
[ $status -eq 0 ] || fail "compilation failed ($WORK/compile.log): $(grep -m1 -i error "$WORK/compile.log")"

read -r -a PLUSARGS < "$WORK/plusargs"
timeout "$LIMIT" vvp -n "$WORK/scan.vvp" "${PLUSARGS[@]}" > "$WORK/run.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "simulation timed out after $LIMIT s"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

grep "^scan: chain" "$WORK/run.log" | head -n 10
verdict=$(grep -E "^scan: (PASS|FAIL)" "$WORK/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "the simulation gave no verdict (exit $status, $WORK/run.log)"
if [ $status -ne 0 ] || [ "${verdict#scan: PASS}" = "$verdict" ]; then
    fail "${verdict#scan: FAIL, } (simulation exit $status, $WORK/run.log)"
fi
echo "$NAME: ${verdict#scan: }"
