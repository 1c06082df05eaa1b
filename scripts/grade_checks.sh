#!/usr/bin/env bash
# Sign-off run and own checks of the 150 MHz grade
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES="${NUM_CORES:-8}"
GRADE=build/grade150
FINAL=$GRADE/work/flow/results/ihp-sg13g2/nampula_dru/grade150_eco2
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

# Fail at once without the routed grade
for file in 6_final.odb 6_final.gds 6_final.def; do
  if [[ ! -f $FINAL/$file ]]; then
    echo "FAIL: $FINAL/$file is missing; run make grade-eco2 first"
    exit 1
  fi
done

check "release 1.3 sign-off" make --no-print-directory grade-signoff GRADE_CORES="$NUM_CORES" SIGNOFF_ARGS="${SIGNOFF_ARGS:-}"
check "release 1.3 pins at the floorplan" make --no-print-directory grade-check-pins
check "release 1.3 scan shift through every chain" scripts/scan_flush.sh --out "$PWD/$GRADE/scan" "$FINAL/6_final.odb"
check "release 1.3 four-state reset check" scripts/reset_xcheck.sh --rtl "$GRADE/tree/rtl"
check "release 1.3 floorplan, spares and scan targets" python3 scripts/check_floorplan.py \
  --config flow/config.mk --config flow/grade150_config.mk --final-db "$FINAL/6_final.odb"
check "release 1.3 routed recurrence, 0.15 ns in every lane" make --no-print-directory grade-recurrence
check "release 1.3 clock arrival" make --no-print-directory clock-report VARIANT=grade150_eco2 \
  ROUTED_DB="$PWD/$FINAL/6_final.odb" SPEF_DIR="$PWD/$GRADE/work/signoff/nampula_dru_150/parasitics"
check "release 1.3 hand-off views, abstract against release 1.1's" make --no-print-directory grade-handoff
check "release 1.3 power with the row banks counted by their cycles" make --no-print-directory grade-bank-power
check "release 1.2 hand-off views against run r28" make --no-print-directory release-1.2-views
check "release 1.3 checks on bad inputs" make --no-print-directory grade-test-checks

echo
if ((${#failed[@]})); then
  echo "GRADE RUN: ${#failed[@]} failed: ${failed[*]}"
  exit 1
fi
echo "GRADE RUN: every step passed ($((SECONDS - START)) s)"
