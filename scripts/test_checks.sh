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

# Address hold check: a delay cell put in front of one A_ADDR pin
cat >"$SCRATCH/address_hold.py" <<'PYTHON'
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
master = db.findMaster("sg13g2_dlygate4sd3_1")
for inst in block.getInsts():
    if inst.getMaster().getName() != "RM_IHPSG13_1P_256x48_c2_bm_bist":
        continue
    pin = next(iterm for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith("A_ADDR"))
    net = pin.getNet()
    delay = odb.dbInst_create(block, master, "hold_test")
    delay.setLocation(*inst.getLocation())
    delay.setPlacementStatus("PLACED")
    output = odb.dbNet_create(block, "hold_test_net")
    pin.disconnect()
    pin.connect(output)
    delay.findITerm("A").connect(net)
    delay.findITerm("X").connect(output)
    break
odb.write_db(db, sys.argv[2])
PYTHON
openroad -no_splash -python -exit "$SCRATCH/address_hold.py" "$RESULTS/4_cts.odb" "$SCRATCH/address_hold.odb" \
  >"$SCRATCH/address_hold_make.log" 2>&1
expect_fail address_hold "SEGMENT 1 hold buffers" \
  env DB="$SCRATCH/address_hold.odb" openroad -no_init -no_splash -exit -threads 1 flow/scripts/check_address_hold.tcl

# ECO check: a round input that timed better than the base block does
echo "setup_wns 0.1 hold_wns 0.1 setup_failing 0 hold_failing 0" >"$SCRATCH/eco_better.figures"
expect_fail eco_worse "ECO CHECK FAIL" \
  env ECO_CHECK_DB="$RESULTS/6_final.odb" ECO_CHECK_SPEF=build/signoff/parasitics_base/parasitics \
  ECO_FIGURES="$SCRATCH/eco_base.figures" ECO_BASELINE="$SCRATCH/eco_better.figures" \
  NAMPULA_SDC=constraints/nampula_dru.flow.sdc SRAM_VIEWS=build/views \
  openroad -no_init -no_splash -exit -threads 4 flow/scripts/eco_check.tcl

# Hand-off layout: one shape taken out of the copy
cat >"$SCRATCH/drop_shape.py" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    if shapes.size():
        shapes.erase(next(iter(shapes.each())))
        break
layout.write(sys.argv[2])
PYTHON
PYTHON_EXE=${PYTHON_EXE:-python3}
"$PYTHON_EXE" "$SCRATCH/drop_shape.py" "$RESULTS/6_final.gds" "$SCRATCH/dropped.gds" >"$SCRATCH/drop_shape.log" 2>&1
expect_fail handoff_gds "FAIL  layer" \
  "$PYTHON_EXE" scripts/handoff_gds.py --compare "$RESULTS/6_final.gds" "$SCRATCH/dropped.gds"

if ((misses)); then
  echo "TEST FAIL: $misses check(s) passed a bad input"
  exit 1
fi
echo "TEST PASS"
