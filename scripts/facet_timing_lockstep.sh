#!/usr/bin/env bash
# ==============================================================================
# facet_timing_lockstep.sh
# Mended frozen against current facet timing in lockstep
# ==============================================================================

set -u

NAME=facet_timing_lockstep
ROOT=$(cd "$(dirname "$0")/.." && pwd)
WORK=${LOCKSTEP_WORK:-$ROOT/build/lockstep}
CURRENT=${LOCKSTEP_RTL:-$ROOT/rtl/facet_timing.sv}
SEEDS=${LOCKSTEP_SEEDS:-1 2 3 4 5 6 7 8}
CYCLES=${LOCKSTEP_CYCLES:-400000}
JOBS=${LOCKSTEP_JOBS:-3}
LIMIT=${LOCKSTEP_TIMEOUT:-1800}
FROZEN_COMMIT=b1fd885

fail() {
    echo "$NAME: FAIL, $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Tools and sources
# ------------------------------------------------------------------------------

for tool in git patch iverilog vvp verilator make python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$CURRENT" ] || fail "$CURRENT is missing"
CURRENT=$(cd "$(dirname "$CURRENT")" && pwd)/$(basename "$CURRENT")

SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS=(
    "$SRAM_DIR/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$CELL_DIR/sg13g2_stdcell.v"
    "$CELL_DIR/sg13g2_udp.v"
)
for file in "${MODELS[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$WORK" || fail "can't create $WORK"
rm -rf "$WORK"/*.vvp "$WORK"/*.log "$WORK"/facet_timing_frozen.sv "$WORK/bench"

# The frozen module is renamed in a copy, so that both versions can be
# compiled into one simulation.
FROZEN=$WORK/facet_timing_frozen.sv
git -C "$ROOT" show "$FROZEN_COMMIT:rtl/facet_timing.sv" > "$WORK/facet_timing_frozen.orig" 2>/dev/null ||
    fail "rtl/facet_timing.sv can't be read at $FROZEN_COMMIT"
sed 's/^module facet_timing (/module facet_timing_frozen (/' "$WORK/facet_timing_frozen.orig" > "$FROZEN"
[ "$(grep -c '^module facet_timing_frozen (' "$FROZEN")" -eq 1 ] || fail "the frozen module can't be renamed"
[ "$(grep -c '^module ' "$FROZEN")" -eq 1 ] || fail "the frozen file holds more than one module"

# The two functional mends of 1eeae27 go onto the copy, so that the
# comparison is with the frozen module as mended. Each hunk must apply
# without fuzz, and each added line must then be found in the copy.
MENDS=${LOCKSTEP_MENDS:-$ROOT/scripts/facet_timing_mends.patch}
[ -f "$MENDS" ] || fail "$MENDS is missing"
patch -F0 -N -s --no-backup-if-mismatch -r - "$FROZEN" < "$MENDS" > "$WORK/mends.log" 2>&1 ||
    fail "$MENDS does not apply to the frozen copy ($WORK/mends.log)"
added=0
while IFS= read -r line; do
    grep -Fxq -- "$line" "$FROZEN" || fail "the frozen copy lacks a line of $MENDS: $line"
    added=$((added + 1))
done < <(sed -n 's/^+\([^+].*\)$/\1/p' "$MENDS")
[ "$added" -gt 0 ] || fail "$MENDS adds no line"
echo "$NAME: frozen copy of $FROZEN_COMMIT mended by $(basename "$MENDS"), $added lines added"

# Design files and bench runs, with the current facet timing as given
LISTS=$(cd "$ROOT" && python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"]))
print("--")
print("\n".join(design["bench"]["plusargs"]))
') || fail "design.json can't be read"
DESIGN=()
RUNS=()
GATE=""
part=files
while read -r line; do
    if [ "$line" = "--" ]; then
        part=runs
    elif [ "$part" = files ]; then
        if [ "$line" = "rtl/facet_timing.sv" ]; then
            DESIGN+=("$CURRENT")
        elif [ "$line" = "rtl/clock_gate.sv" ]; then
            GATE=$ROOT/$line
        else
            DESIGN+=("$ROOT/$line")
        fi
    else
        RUNS+=("$line")
    fi
done <<< "$LISTS"
[ ${#DESIGN[@]} -gt 0 ] || fail "design.json lists no source file"
[ -n "$GATE" ] || fail "design.json does not list rtl/clock_gate.sv"
[ ${#RUNS[@]} -gt 0 ] || fail "design.json lists no bench run"
printf '%s\n' "${DESIGN[@]}" | grep -qx "$CURRENT" || fail "design.json does not list rtl/facet_timing.sv"
for file in "${DESIGN[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------

# The bench is built with Verilator, as its own runs are. The check is bound
# into the design's facet timing instance and reads its ports. Verilator
# can't read the kit cell's primitives, so both versions get the behavioural
# clock gate there. The random runs use Icarus, four-state, with the kit
# cell.
timeout "$LIMIT" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module scanrx_tb -I"$ROOT/tb" --Mdir "$WORK/bench" -j "$JOBS" --build-jobs "$JOBS" -o bench \
    "$ROOT/tb/scanrx_tb.sv" "$ROOT/tb/facet_timing_bind.sv" "$ROOT/tb/facet_timing_lockstep.sv" \
    "$ROOT/tb/clock_gate_model.sv" "$FROZEN" "${DESIGN[@]}" "${MODELS[@]:0:3}" \
    > "$WORK/bench.compile.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "building the bench timed out after $LIMIT s"
[ $status -eq 0 ] || fail "building the bench failed ($WORK/bench.compile.log): $(grep -m1 '%Error' "$WORK/bench.compile.log")"

timeout "$LIMIT" iverilog -g2012 -DFUNCTIONAL -s facet_timing_lockstep_tb -o "$WORK/random.vvp" \
    "$ROOT/tb/facet_timing_lockstep_tb.sv" "$ROOT/tb/facet_timing_lockstep.sv" \
    "$FROZEN" "$CURRENT" "$GATE" "${MODELS[@]:3:2}" \
    > "$WORK/random.compile.all.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_\* processes" \
    "$WORK/random.compile.all.log" > "$WORK/random.compile.log"
[ $status -ne 124 ] || fail "compiling the random bench timed out after $LIMIT s"
[ $status -eq 0 ] || fail "compiling the random bench failed ($WORK/random.compile.log): $(grep -m1 -i error "$WORK/random.compile.log")"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# The bench reads its cases relative to the checkout, so every run starts
# there. Each bench run starts from its own random power-up state.
cd "$ROOT" || fail "can't enter $ROOT"

LOGS=()
index=0
for run in "${RUNS[@]}"; do
    log=$WORK/bench_$index.log
    LOGS+=("bench|$run|$log")
    read -r -a plusargs <<< "$run"
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
        wait -n
    done
    (timeout "$LIMIT" "$WORK/bench/bench" "${plusargs[@]}" +verilator+rand+reset+2 "+verilator+seed+$((index + 1))" \
        > "$log" 2>&1; echo "exit $?" >> "$log") &
    index=$((index + 1))
done
for seed in $SEEDS; do
    log=$WORK/random_$seed.log
    LOGS+=("random|+seed=$seed|$log")
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
        wait -n
    done
    (timeout "$LIMIT" vvp -n "$WORK/random.vvp" "+seed=$seed" "+cycles=$CYCLES" > "$log" 2>&1; echo "exit $?" >> "$log") &
done
wait

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

failed=0
for entry in "${LOGS[@]}"; do
    IFS='|' read -r kind run log <<< "$entry"
    status=$(grep -E '^exit [0-9]+$' "$log" | tail -n 1 | cut -d' ' -f2)
    verdict=$(grep -E '^lockstep: (PASS|FAIL)' "$log" | tail -n 1)
    verdicts=$(grep -cE '^lockstep: (PASS|FAIL)' "$log")
    grep -E '^lockstep: (mismatch|run|seed)' "$log" | head -n 8 | sed "s|^|$kind $run: |"
    problem=""
    if [ "$status" = 124 ]; then
        problem="timed out after $LIMIT s"
    elif [ "$status" != 0 ]; then
        problem="simulation exit ${status:-unknown}"
    elif [ "$verdicts" -ne 1 ]; then
        problem="$verdicts lockstep verdicts, where one is expected"
    elif [ "${verdict#lockstep: PASS}" = "$verdict" ]; then
        problem="${verdict#lockstep: FAIL, }"
    elif [ "$kind" = bench ] && ! grep -q '^BENCH PASS' "$log"; then
        problem="the bench itself did not pass: $(grep -m1 '^BENCH FAIL' "$log")"
    fi
    if [ -n "$problem" ]; then
        echo "$NAME: $kind $run failed, $problem ($log)"
        failed=$((failed + 1))
    fi
done

total=${#LOGS[@]}
[ "$failed" -eq 0 ] || fail "$failed of $total runs failed"
echo "$NAME: PASS, ${#RUNS[@]} bench runs and $((total - ${#RUNS[@]})) random seeds of $CYCLES cycles"
