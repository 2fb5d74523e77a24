#!/usr/bin/env bash
# ==============================================================================
# xcheck_sim.sh
# Four-state Icarus run of the control outputs
# ==============================================================================

set -u

NAME=xcheck_sim
ROOT=$(cd "$(dirname "$0")/.." && pwd)
WORK=${XCHECK_WORK:-$ROOT/build/xcheck}
LIMIT=${XCHECK_TIMEOUT:-900}

fail() {
    echo "$NAME: FAIL, $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Tools and sources
# ------------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS=(
    "$SRAM_DIR/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$CELL_DIR/sg13g2_stdcell.v"
    "$CELL_DIR/sg13g2_udp.v"
)

SOURCES=$(cd "$ROOT" && python3 -c '
import json, sys
design = json.load(open("design.json"))
print("\n".join(design["files"]))
') || fail "design.json can't be read"
[ -n "$SOURCES" ] || fail "design.json lists no source file"

FILES=("$ROOT/tb/xcheck_tb.sv")
while read -r source; do
    FILES+=("$ROOT/$source")
done <<< "$SOURCES"
FILES+=("${MODELS[@]}")
for file in "${FILES[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

mkdir -p "$WORK" || fail "can't create $WORK"
rm -f "$WORK/xcheck.vvp" "$WORK/compile.log" "$WORK/run.log"

# FUNCTIONAL selects the SRAM models without timing checks. The cell library
# is compiled whole for its clock gate, and Icarus warns about every specify
# path it skips, so those lines are kept out of the log.
timeout "$LIMIT" iverilog -g2012 -DFUNCTIONAL -I "$ROOT/tb" -s xcheck_tb -o "$WORK/xcheck.vvp" "${FILES[@]}" \
    > "$WORK/compile.all.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$WORK/compile.all.log" > "$WORK/compile.log"
[ $status -ne 124 ] || fail "compilation timed out after $LIMIT s"
[ $status -eq 0 ] || fail "compilation failed ($WORK/compile.log): $(grep -m1 -i error "$WORK/compile.log")"

timeout "$LIMIT" vvp -n "$WORK/xcheck.vvp" > "$WORK/run.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "simulation timed out after $LIMIT s"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict=$(grep -E "^xcheck: (PASS|FAIL)" "$WORK/run.log" | tail -n 1)
grep "^xcheck: unknown" "$WORK/run.log" | head -n 5
[ -n "$verdict" ] || fail "the simulation gave no verdict (exit $status, $WORK/run.log)"
if [ $status -ne 0 ] || [ "${verdict#xcheck: PASS}" = "$verdict" ]; then
    fail "${verdict#xcheck: FAIL, } (simulation exit $status, $WORK/run.log)"
fi

# Immediate assertions of the RTL report in Icarus without stopping the run.
assertions=$(grep -c "^ERROR:" "$WORK/run.log")
[ "$assertions" -eq 0 ] || fail "$assertions assertion failures in the design ($WORK/run.log)"
echo "$NAME: ${verdict#xcheck: }"
