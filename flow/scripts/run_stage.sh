#!/usr/bin/env bash
# ============================================================================
# run_stage.sh  Run a flow stage unless its inputs are unchanged
# ============================================================================

set -euo pipefail

stage=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -eq 0 ]]; then
  echo "$stage: no command given" >&2
  exit 2
fi
shift

# One stage at a time per build folder, so two make runs cannot race on the
# same database.
mkdir -p "$BUILD_DIR/logs"
exec 9> "$BUILD_DIR/.stage.lock"
flock 9

# The stamp holds a hash of the input contents and the settings, so a touched
# but unchanged file does not rerun the stage.
stamp=$BUILD_DIR/$stage.sha256
digest=$({ printf '%s\n' "$STAGE_SETTINGS" "$*"; cat "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)

if [[ -f $output && -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "$stage: inputs unchanged, keeping $output"
  exit 0
fi

rm -f "$stamp" "$output"
log=$BUILD_DIR/logs/$stage.log
start=$(date +%s)
timeout "${STAGE_TIMEOUT:-4h}" "$@" 2>&1 | tee "$log"
elapsed=$(( $(date +%s) - start ))

if [[ ! -f $output ]]; then
  echo "$stage: $output was not written" >&2
  exit 1
fi
echo "$digest" > "$stamp"
printf '%-16s %6d s\n' "$stage" "$elapsed" | tee -a "$BUILD_DIR/logs/times.txt"
