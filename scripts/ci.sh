#!/usr/bin/env bash
# ===========================================================================
# ci.sh
# Integration checks of every landing
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# A signoff run passes here only with PASS, OPEN or PARTIAL as its verdict.
signoff_step() {
  local out=$1
  shift
  signoff run signoff/scanrx.toml "$@" --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [[ $status -eq 0 ]] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log"
}

# Generated files are current
generated_current() {
  local scratch
  scratch=$(mktemp -d)
  python3 model/gen_coef.py --out "$scratch/scanrx_coef_pkg.sv" >/dev/null &&
    cmp rtl/scanrx_coef_pkg.sv "$scratch/scanrx_coef_pkg.sv" &&
    python3 model/gen_cases.py --out "$scratch/cases" >/dev/null &&
    diff -r -x README.rst tests/cases "$scratch/cases"
  local status=$?
  rm -rf "$scratch"
  return $status
}

mkdir -p build/signoff

# Model and generated files
step model_tests python3 model/test_model.py
step generated_current generated_current

# Function: lock, design, bench, coverage, mutants
step signoff_function signoff_step build/signoff/ci-function --only lock,design,bench,coverage,mutants -j 12

# Flow through placement, floorplan targets, early constraints
step flow_place make place
step check_floorplan make check_floorplan
step signoff_early signoff_step build/signoff/ci-early --early build/scanrx/7_place.odb -j 8

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
