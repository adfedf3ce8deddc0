#!/usr/bin/env bash
# builds both levels to GDS, runs the sign-off command on each and then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-8}"
threads="${FLOW_THREADS:-8}"
failed=()

step() {
  local name="$1"
  shift
  echo "== $name"
  if "$@"; then
    echo "   $name: done"
  else
    echo "   $name: FAILED"
    failed+=("$name")
  fi
}

# the bank first: its GDS, netlist and views are the top's
step bank_layout make bank-final bank-abstract FLOW_THREADS="$threads"
step bank_signoff signoff run signoff/sgf_bank.toml -j "$jobs" --out build/signoff/sgf_bank
step top_layout make top-final FLOW_THREADS="$threads"
# -k: each level's check runs, whatever the other's verdict
step floorplan_rules make -k bank-check-floorplan top-check-floorplan CHECK_STAGE=3_place
step top_signoff signoff run signoff/mesquite_sgf.toml -j "$jobs" --out build/signoff/mesquite_sgf

# what the command does not measure
step own_checks make own-checks
step gate_simulation make gatesim
step ir_drop make check-ir-shift-bank check-ir-shift-top ir-maps

echo
if [ "${#failed[@]}" -gt 0 ]; then
  echo "signoff: failed steps: ${failed[*]}"
  exit 1
fi
echo "signoff: every step ran; the verdicts are in build/signoff/*/report.json"
