#!/usr/bin/env bash
# Sign-off run and own checks of the routed block
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES="${NUM_CORES:-8}"
VARIANT="${VARIANT:-eco2}"
RESULTS=build/flow/results/ihp-sg13g2/nampula_dru/$VARIANT
START=$SECONDS
failed=()

check() {
  local name=$1
  shift
  echo
  echo "== $name ($((SECONDS - START)) s)"
  if "$@"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    failed+=("$name")
  fi
}

# Fail at once without the routed block
for file in 6_final.odb 6_final.gds; do
  if [[ ! -f $RESULTS/$file ]]; then
    echo "FAIL: $RESULTS/$file is missing; run make eco2 first"
    exit 1
  fi
done

# Only SIGNOFF PASS counts; OPEN leaves pending items and is no sign-off
signoff_verdict() {
  mkdir -p build/signoff
  signoff run signoff/nampula_dru.toml -D variant="$VARIANT" -j "$NUM_CORES" ${SIGNOFF_ARGS:-} | tee build/signoff/nampula_dru.log
  local verdict
  verdict=$(grep -o 'SIGNOFF [A-Z]*' build/signoff/nampula_dru.log | tail -1)
  echo "verdict: ${verdict:-none}"
  [[ $verdict == "SIGNOFF PASS" ]]
}

check "sign-off" signoff_verdict
check "scan shift through every chain" make --no-print-directory scan-flush SCAN_DB="$RESULTS/6_final.odb"
check "four-state reset check" make --no-print-directory reset-xcheck
check "floorplan and scan targets" make --no-print-directory check-floorplan
check "routed recurrence slack" make --no-print-directory recurrence-routed
check "clock arrival at the recurrence and port registers" make --no-print-directory clock-report
check "hand-off views" make --no-print-directory handoff
check "own checks on bad inputs, routed cases included" env ROUTED_CASES=1 scripts/test_checks.sh

echo
if ((${#failed[@]})); then
  echo "SIGN-OFF RUN: ${#failed[@]} failed: ${failed[*]}"
  exit 1
fi
echo "SIGN-OFF RUN: every step passed ($((SECONDS - START)) s)"
