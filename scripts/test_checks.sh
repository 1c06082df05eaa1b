#!/usr/bin/env bash
# Own checks on bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

RESULTS=build/flow/results/ihp-sg13g2/nampula_dru/base
SCRATCH=build/test_checks
mkdir -p "$SCRATCH"
misses=0

# Run a check that must fail, and require its output to name the cause
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  echo "-- $name"
  if "$@" >"$SCRATCH/$name.log" 2>&1; then
    echo "MISS  $name: the check passed"
    misses=$((misses + 1))
  elif ! grep -q -- "$pattern" "$SCRATCH/$name.log"; then
    echo "MISS  $name: failed without '$pattern' (see $SCRATCH/$name.log)"
    misses=$((misses + 1))
  else
    echo "OK    $name: $(grep -m1 -- "$pattern" "$SCRATCH/$name.log")"
  fi
}

# Floorplan check: signals allowed on TopMetal1
expect_fail floorplan_layer "FAIL  MAX_ROUTING_LAYER is TopMetal1" \
  python3 scripts/check_floorplan.py --results "$RESULTS" \
  --config flow/config.mk --config tests/cases/floorplan_bad_layer.mk

# Floorplan check: lane 1's bank 0 turned upside down
cat >"$SCRATCH/rotate.py" <<'PYTHON'
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
for inst in db.getChip().getBlock().getInsts():
    if inst.getMaster().isBlock() and "g_lane\\[1\\]" in inst.getName() and "u_bank0" in inst.getName():
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R180")
        inst.setPlacementStatus("FIRM")
odb.write_db(db, sys.argv[2])
PYTHON
openroad -no_splash -python -exit "$SCRATCH/rotate.py" "$RESULTS/3_place.odb" "$SCRATCH/rotated.odb" >"$SCRATCH/rotate.log" 2>&1
expect_fail floorplan_rotated "FAIL  lane 1 bank 0 is R180" \
  python3 scripts/check_floorplan.py --results "$RESULTS" --config flow/config.mk \
  --placed-db "$SCRATCH/rotated.odb"

# Floorplan check: no database at all
expect_fail floorplan_missing "FAIL  cannot read" \
  python3 scripts/check_floorplan.py --results "$SCRATCH/nowhere" --config flow/config.mk

# Placement check: an SDC line that matches nothing
expect_fail place_unmatched "matches nothing" \
  make --no-print-directory check-place NAMPULA_SDC_CHECK=tests/cases/unmatched.sdc

# Recurrence slack: no clock, so no timed path
expect_fail recurrence_unclocked "LANE 0 no path" \
  env RESULTS_DIR="$RESULTS" SRAM_VIEWS=build/views SDC=/dev/null \
  openroad -no_init -no_splash -exit -threads 4 scripts/recurrence_slack.tcl

# Bank power: inputs from the sign-off run in SIGNOFF_DIR
SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff/nampula_dru}
ACTIVITY=$SIGNOFF_DIR/activity/activity.tcl
INSTANCES=$SIGNOFF_DIR/power/instances.tsv
SRAM_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib

expect_fail bank_power_missing "is missing or empty" \
  python3 scripts/bank_power.py --activity "$SCRATCH/nowhere.tcl" --instances "$INSTANCES" --run test

# Bank power: a pin the macro does not have
sed 's/u_bank0\.u_macro\.A_REN)/u_bank0.u_macro.A_RENX)/' "$ACTIVITY" >"$SCRATCH/bank_unknown_pin.tcl"
expect_fail bank_power_unknown_pin "which the Liberty cell does not have" \
  python3 scripts/bank_power.py --activity "$SCRATCH/bank_unknown_pin.tcl" --instances "$INSTANCES" --run test

# Bank power: a Liberty line with a stray figure
sed '0,/values (37.8200);/s//values (37.8200) 12;/' "$SRAM_LIB" >"$SCRATCH/bank_garbled.lib"
expect_fail bank_power_unparsed "cannot parse 'values (37.8200) 12;'" \
  python3 scripts/bank_power.py --liberty "$SCRATCH/bank_garbled.lib" --activity "$ACTIVITY" \
  --instances "$INSTANCES" --run test

# Bank power: a read enable whose duty no longer fits the memory enable
sed 's/\(u_bank1\.u_macro\.A_REN)" {[0-9.e+]*\) [0-9.e+-]*}/\1 0.3}/' "$ACTIVITY" >"$SCRATCH/bank_duty.tcl"
expect_fail bank_power_duty "do not give read and write counts" \
  python3 scripts/bank_power.py --activity "$SCRATCH/bank_duty.tcl" --instances "$INSTANCES" --run test

if ((misses)); then
  echo "TEST FAIL: $misses check(s) passed a bad input"
  exit 1
fi
echo "TEST PASS"
