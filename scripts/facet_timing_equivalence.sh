#!/usr/bin/env bash
# ==============================================================================
# facet_timing_equivalence.sh
# Induction proof of mended frozen against current facet timing
# ==============================================================================

set -u

NAME=facet_timing_equivalence
ROOT=$(cd "$(dirname "$0")/.." && pwd)
WORK=${EQUIVALENCE_WORK:-$ROOT/build/equivalence}
CURRENT=${EQUIVALENCE_RTL:-$ROOT/rtl/facet_timing.sv}
LIMIT=${EQUIVALENCE_TIMEOUT:-1800}
TRACE_STEPS=8
FROZEN_COMMIT=b1fd885
OUTPUTS="pix_s2 phase_s2 xraw_s2 facet_s2 first_s2 line_facet reg_hit reg_rdata reg_error missed_count rejected_count"

fail() {
    echo "$NAME: FAIL, $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Tools and sources
# ------------------------------------------------------------------------------

for tool in git patch yosys python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$CURRENT" ] || fail "$CURRENT is missing"
CURRENT=$(cd "$(dirname "$CURRENT")" && pwd)/$(basename "$CURRENT")
GATE_MODEL=$ROOT/tb/clock_gate_model.sv
[ -f "$GATE_MODEL" ] || fail "$GATE_MODEL is missing"

mkdir -p "$WORK" || fail "can't create $WORK"
rm -f "$WORK"/*.ys "$WORK"/*.log "$WORK"/*.json "$WORK"/facet_timing_frozen.sv "$WORK"/blacklist

FROZEN=$WORK/facet_timing_frozen.sv
git -C "$ROOT" show "$FROZEN_COMMIT:rtl/facet_timing.sv" > "$WORK/facet_timing_frozen.orig" 2>/dev/null ||
    fail "rtl/facet_timing.sv can't be read at $FROZEN_COMMIT"
sed 's/^module facet_timing (/module facet_timing_frozen (/' "$WORK/facet_timing_frozen.orig" > "$FROZEN"
[ "$(grep -c '^module facet_timing_frozen (' "$FROZEN")" -eq 1 ] || fail "the frozen module can't be renamed"

# The two functional mends of 1eeae27 go onto the copy, as in the lockstep
# script. Each hunk must apply without fuzz, and each added line must then
# be found in the copy.
MENDS=${EQUIVALENCE_MENDS:-$ROOT/scripts/facet_timing_mends.patch}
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

export TMPDIR=/tmp

run_yosys() {
    local step=$1
    timeout "$LIMIT" yosys -q -l "$WORK/$step.log" "$WORK/$step.ys" > /dev/null 2>&1
    local status=$?
    [ $status -ne 124 ] || fail "$step timed out after $LIMIT s, so it is undecided"
    return $status
}

# ------------------------------------------------------------------------------
# Common preparation
# ------------------------------------------------------------------------------

# Each clock gate becomes a clock enable on clk (formalff -declockgate),
# and the asynchronous resets act within the cycle (async2sync), so that
# every register steps once per clk cycle.
cat > "$WORK/prepare.ys" <<EOF
read_slang $FROZEN $CURRENT $GATE_MODEL --top facet_timing_frozen --top facet_timing
setattr -mod -unset top
proc
flatten
opt_clean
formalff -declockgate
async2sync
opt_clean
select -assert-none t:\$dlatch t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre
EOF

cat > "$WORK/clocks.ys" <<EOF
script $WORK/prepare.ys
write_json $WORK/clocks.json
EOF
run_yosys clocks || fail "the two versions can't be read and prepared ($WORK/clocks.log)"

python3 - "$WORK/clocks.json" <<'PYTHON' || fail "a register is left on a gated clock"
import json
import sys

design = json.load(open(sys.argv[1]))["modules"]
bad = []
for module in ("facet_timing_frozen", "facet_timing"):
    clock = design[module]["ports"]["clk"]["bits"]
    registers = 0
    for name, cell in design[module]["cells"].items():
        if "CLK" in cell["connections"]:
            registers += 1
            if cell["connections"]["CLK"] != clock:
                bad.append(f"{module}.{name}")
    print(f"facet_timing_equivalence: {module}, {registers} register cells after the gates became enables")
if bad:
    print("not on clk: " + ", ".join(bad[:5]))
    sys.exit(1)
PYTHON

# ------------------------------------------------------------------------------
# Base case
# ------------------------------------------------------------------------------

# Both versions start with every register at zero, which gives the frozen
# phase register the current one's reset value, and rst_n is low in the
# first cycle. Every matched signal, outputs included, must agree in the
# reset cycle and the one after it. The same start without the assertions
# must have a trace, so that the base case is not vacuous.
cat > "$WORK/base.ys" <<EOF
script $WORK/prepare.ys
equiv_make -make_assert facet_timing_frozen facet_timing equiv
hierarchy -top equiv
select -assert-min 100 t:\$assert
select -count t:\$assert
sat -seq 2 -set-init-zero -set-at 1 rst_n 0 -set-at 2 rst_n 1
sat -seq 2 -prove-asserts -set-init-zero -set-at 1 rst_n 0 -set-at 2 rst_n 1 -verify
EOF
run_yosys base || fail "base case: $(grep -m1 -E 'ERROR|FAIL' "$WORK/base.log") ($WORK/base.log)"
grep -q "SAT solving finished - model found" "$WORK/base.log" || fail "base case: the start has no trace ($WORK/base.log)"
grep -q "SAT proof finished - no model found: SUCCESS" "$WORK/base.log" || fail "base case: no proof result ($WORK/base.log)"
asserts=$(grep -oE "[0-9]+ objects" "$WORK/base.log" | head -n 1 | cut -d' ' -f1)
echo "$NAME: base case proved, ${asserts:-?} paired signals equal in the reset cycle and the next"

# ------------------------------------------------------------------------------
# Induction
# ------------------------------------------------------------------------------

# equiv_make pairs the registers and wires of the same name, and
# equiv_induct proves that once every pair is equal in one cycle, it is
# equal in the next. The frozen interval_reg has no partner, but its
# difference with update_base is the frozen period_error wire, which pairs
# with the current register of that name.
#
# free_reset: rst_n is free in every cycle, and phase_s2 is left out,
# because a reset clears only the current phase register.
# single_reset: rst_n is held high, for the cycles after the first reset,
# and every pair is included.
echo phase_s2 > "$WORK/blacklist"

cat > "$WORK/free_reset.ys" <<EOF
script $WORK/prepare.ys
equiv_make -blacklist $WORK/blacklist facet_timing_frozen facet_timing equiv
hierarchy -top equiv
equiv_status
equiv_induct -seq 1
equiv_status -assert
EOF

cat > "$WORK/single_reset.ys" <<EOF
script $WORK/prepare.ys
delete -input facet_timing_frozen/rst_n facet_timing/rst_n
cd facet_timing_frozen
connect -set rst_n 1'1
cd facet_timing
connect -set rst_n 1'1
cd
equiv_make facet_timing_frozen facet_timing equiv
hierarchy -top equiv
equiv_status
equiv_induct -seq 1
equiv_status -assert
EOF

for step in free_reset single_reset; do
    run_yosys $step
    status=$?
    for output in $OUTPUTS; do
        [ "$step" = free_reset ] && [ "$output" = phase_s2 ] && continue
        grep -q "Presumably equivalent wires: ${output}_gold " "$WORK/$step.log" ||
            fail "$step: output $output is not paired ($WORK/$step.log)"
    done
    summary=$(grep -A1 "Executing EQUIV_STATUS" "$WORK/$step.log" | grep -m1 -oE "Found [0-9]+ .equiv cells")
    result=$(grep -oE "[0-9]+ are proven and [0-9]+ are unproven" "$WORK/$step.log" | tail -n 1)
    unproven=$(awk '/Executing EQUIV_STATUS/ { list = "" } /Unproven/ { name = $4; if ($5 ~ /^\[/) name = name $5; sub(/_gold/, "", name); list = list " " name } END { print list }' "$WORK/$step.log" | cut -c1-300)
    [ $status -eq 0 ] || fail "$step: induction not proved, ${result:-no status}, unproven:${unproven:- none listed} ($WORK/$step.log)"
    grep -q "Equivalence successfully proven" "$WORK/$step.log" || fail "$step: no proof result ($WORK/$step.log)"
    echo "$NAME: $step induction proved, ${summary#Found }, $result"
done

# ------------------------------------------------------------------------------
# Reset in mid-traffic
# ------------------------------------------------------------------------------

# With a second reset allowed, phase_s2 must differ: the current register
# clears and the frozen one keeps its value. The trace is expected, and its
# absence within the bound fails the script. scan_en is held at 0 here, so
# that a pixel strobe, not an open test enable, loads the phase register.
cat > "$WORK/phase_trace.ys" <<EOF
script $WORK/prepare.ys
equiv_make -make_assert facet_timing_frozen facet_timing equiv
hierarchy -top equiv
sat -seq $TRACE_STEPS -set-init-zero -set-at 1 rst_n 0 -set scan_en 0 -prove phase_s2_gold phase_s2_gate -show rst_n,scan_en,valid_s0,sos_s0,sos_time_s0,pix_s2_gold,pix_s2_gate,phase_s2_gold,phase_s2_gate
EOF
run_yosys phase_trace
if grep -q "SAT proof finished - model found: FAIL" "$WORK/phase_trace.log"; then
    echo "$NAME: phase_s2 after a second reset differs, as expected; trace in $WORK/phase_trace.log"
    sed -n '/Time Signal/,/^$/p' "$WORK/phase_trace.log" | grep -E "rst_n|scan_en|pix_s2|phase_s2" | head -n 80 > "$WORK/phase_trace.txt"
elif grep -q "SAT proof finished - no model found" "$WORK/phase_trace.log"; then
    fail "phase_s2 shows no difference after a second reset within $TRACE_STEPS cycles ($WORK/phase_trace.log)"
else
    fail "phase_trace gave no result ($WORK/phase_trace.log)"
fi

echo "$NAME: PASS, equivalent at every output in every cycle after a single reset; every output but phase_s2 under any reset sequence"
