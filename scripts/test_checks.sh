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

# Enable activity: no dump of the workload run
expect_fail enable_missing_vcd "ERROR: missing VCD" \
  python3 scripts/enable_activity.py measure --out "$SCRATCH/enable" --vcd "$SCRATCH/nowhere.vcd"

# Enable activity: a line in the dump that is no VCD
cat >"$SCRATCH/enable_bad.vcd" <<'VCD'
$timescale 1ps $end
$scope module enable_activity_top $end
$var wire 1 ! clk $end
$var wire 4 " sample [3:0] $end
$upscope $end
$enddefinitions $end
#0
0!
b1 "
#3760
1!
no value change here
VCD
expect_fail enable_unparsed "unparsed line" \
  python3 scripts/enable_activity.py measure --out "$SCRATCH/enable" --vcd "$SCRATCH/enable_bad.vcd"

# Enable activity: a register group that the other measurement lacks
for side in before after; do
  python3 -c 'import json, sys
group = {"before": "u_config.k_low", "after": "u_config.k_lost"}[sys.argv[1]]
json.dump({"rtl": sys.argv[1], "cycles": 1, "flops": 1, "gates": 0, "gates_open": 0, "groups": [
    {"group": group, "unit": "u_config", "register": group.split(".")[1], "flops": 1, "gated": 0,
     "clock_share": 1, "load_share": 1, "gates": []}]}, open(sys.argv[2], "w"))' "$side" "$SCRATCH/enable_$side.json"
done
expect_fail enable_unknown_group "unknown group" \
  python3 scripts/enable_activity.py table --before "$SCRATCH/enable_before.json" \
  --after "$SCRATCH/enable_after.json" --output "$SCRATCH/enable_table.inc"

if ((misses)); then
  echo "TEST FAIL: $misses check(s) passed a bad input"
  exit 1
fi
echo "TEST PASS"
