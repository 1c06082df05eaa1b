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

# Release 1.2: the depth ECO on the patched copy and its own database
ECO_TREE=build/eco/tree
ECO_PARASITICS=build/signoff/nampula_dru_depth_eco/parasitics
check "release 1.2 sign-off" make --no-print-directory eco-signoff NUM_CORES="$NUM_CORES" SIGNOFF_ARGS="${SIGNOFF_ARGS:-}"
check "release 1.2 power with the row banks counted by their cycles" make --no-print-directory depth-eco-bank-power
check "release 1.2 scan shift through every chain" make --no-print-directory scan-flush-eco
check "release 1.2 four-state reset check" scripts/reset_xcheck.sh --rtl "$ECO_TREE/rtl"
check "release 1.2 floorplan and scan targets" make --no-print-directory check-floorplan-eco
check "release 1.2 routed recurrence slack" make --no-print-directory recurrence-routed VARIANT=depth_eco SPEF_DIR="$PWD/$ECO_PARASITICS"
check "release 1.2 clock arrival" make --no-print-directory clock-report VARIANT=depth_eco SPEF_DIR="$PWD/$ECO_PARASITICS"
check "release 1.2 endpoints against release 1.1" make --no-print-directory depth-eco-compare
check "release 1.2 patch paths and wires" make --no-print-directory depth-eco-report
check "release 1.2 masks against release 1.1" make --no-print-directory gds-compare
check "release 1.2 strict antenna deck" make --no-print-directory depth-eco-antenna
check "release 1.2 hand-off views" make --no-print-directory handoff-eco
check "release 1.2 checks on bad inputs" make --no-print-directory eco-test-checks depth-eco-test-checks

echo
if ((${#failed[@]})); then
  echo "SIGN-OFF RUN: ${#failed[@]} failed: ${failed[*]}"
  exit 1
fi
echo "SIGN-OFF RUN: every step passed ($((SECONDS - START)) s)"
