#!/usr/bin/env bash
# Own checks on bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

RESULTS=build/flow/results/ihp-sg13g2/nampula_dru/base
SCRATCH=build/test_checks
mkdir -p "$SCRATCH"
misses=0

# Give each case only the taken list it names
unset SPARE_TAKEN SCAN_TAKEN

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

# Run a check that must pass on a good input, and require its output to show it
expect_pass() {
  local name=$1 pattern=$2
  shift 2
  echo "-- $name"
  if ! "$@" >"$SCRATCH/$name.log" 2>&1; then
    echo "MISS  $name: the check failed (see $SCRATCH/$name.log)"
    misses=$((misses + 1))
  elif ! grep -q -- "$pattern" "$SCRATCH/$name.log"; then
    echo "MISS  $name: passed without '$pattern' (see $SCRATCH/$name.log)"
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

# Floorplan check: the lane column channel 10 um short of its 120 um
openroad -no_splash -python -exit tests/cases/narrow_channel.py "$RESULTS/3_place.odb" "$SCRATCH/narrow.odb" 10 \
  >"$SCRATCH/narrow.log" 2>&1
expect_fail floorplan_narrow_channel "FAIL  channel between lane columns 110" \
  python3 scripts/check_floorplan.py --results "$RESULTS" --config flow/config.mk \
  --placed-db "$SCRATCH/narrow.odb"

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

# Spare cells: one bad copy of the placed database for each case
cat >"$SCRATCH/spares.py" <<'PYTHON'
import sys
import odb
case, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
spare = block.findInst("spare_g00_flop_0")
if case == "chain":
    # Put the spare flop into a chain, ahead of a flop fed straight from another
    for inst in block.getInsts():
        if inst.getMaster().getName() != "sg13g2_sdfrbp_1" or inst.getName().startswith("spare_"):
            continue
        shift = inst.findITerm("SCD")
        net = shift.getNet()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if drivers and drivers[0].getInst().getMaster().getName() == "sg13g2_sdfrbp_1":
            break
    link = odb.dbNet.create(block, "spare_chain_link")
    shift.connect(link)
    spare.findITerm("SCD").connect(net)
    spare.findITerm("Q").connect(link)
    print(f"spare flop put ahead of {inst.getName()}")
elif case == "unclocked":
    spare.findITerm("CLK").disconnect()
elif case == "used":
    signal = odb.dbNet.create(block, "eco_signal")
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") and "_nand2_" in inst.getName():
            inst.setDoNotTouch(False)
            inst.findITerm("A").connect(signal)
odb.write_db(db, target)
PYTHON
for case in chain unclocked used; do
  mkdir -p "$SCRATCH/spare_$case"
  openroad -no_splash -python -exit "$SCRATCH/spares.py" $case "$RESULTS/3_place.odb" \
    "$SCRATCH/spare_$case/3_place.odb" >"$SCRATCH/spare_$case.log" 2>&1
done

# Floorplan check and chain trace: a spare flop in a chain
expect_fail floorplan_spare_chain "FAIL  36 spare flops outside the chains (1 in a chain)" \
  python3 scripts/check_floorplan.py --results "$RESULTS" --config flow/config.mk \
  --placed-db "$SCRATCH/spare_chain/3_place.odb"
expect_fail scan_flush_spare_chain "reaches spare flop spare_g00_flop_0" \
  scripts/scan_flush.sh --out "$SCRATCH/scan" "$SCRATCH/spare_chain/3_place.odb"

# Placement check: a spare flop whose clock pin is open, not tied
expect_fail place_spare_unclocked "FAIL  check_setup is clean" \
  env RESULTS_DIR="$SCRATCH/spare_unclocked" NAMPULA_SDC=constraints/nampula_dru.flow.sdc \
  SRAM_VIEWS=build/views openroad -no_init -no_splash -exit -threads 4 flow/scripts/check_place.tcl

# Nearest spare: every NAND2 taken by a change
expect_fail nearest_spare_used "ERROR: every spare nand2 cell is in use" \
  env SPARE_DB="$SCRATCH/spare_used/3_place.odb" SPARE_KIND=nand2 SPARE_X=400 SPARE_Y=700 \
  openroad -no_init -no_splash -exit -threads 1 scripts/nearest_spare.tcl

# Spare table: a database from before the spares
expect_fail spare_table_none "ERROR: no spare cells" \
  python3 scripts/spare_table.py "$RESULTS/2_floorplan.odb" "$SCRATCH/spares.inc"

# Spares after a metal-only change: a NOR2 and a flop taken onto chain 7,
# then copies with a free NAND2 wired in and a free inverter without dont_touch
cat >"$SCRATCH/spare_eco.py" <<'PYTHON'
import sys
import odb
source, folder = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName() == "sg13g2_sdfrbp_1" and not inst.getName().startswith("spare_")]

def move(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)

def distance(a, b):
    one, other = a.getBBox(), b.getBBox()
    return (abs(one.xMin() + one.xMax() - other.xMin() - other.xMax())
            + abs(one.yMin() + one.yMax() - other.yMin() - other.yMax())) // 2

def follow(net):
    # The next flop on a chain, through any buffers on the link
    pending = [net]
    while pending:
        for iterm in pending.pop().getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if inst.getMaster().getName() == "sg13g2_sdfrbp_1" and iterm.getMTerm().getName() == "SCD":
                return inst
            if inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                pending.append(inst.findITerm("X").getNet())
    return None

# Take a NOR2 on the Q nets of the two flops nearest the group
flop = block.findInst("spare_g00_flop_0")
near = sorted(flops, key=lambda inst: distance(inst, flop))[:2]
gate = block.findInst("spare_g00_nor2_0")
gate.setDoNotTouch(False)
output = odb.dbNet.create(block, "spare_eco_nor")
move(gate, "A", near[0].findITerm("Q").getNet())
move(gate, "B", near[1].findITerm("Q").getNet())
move(gate, "Y", output)

# Take a flop on the NOR2, clocked and reset as the nearest flop
move(flop, "D", output)
move(flop, "CLK", near[0].findITerm("CLK").getNet())
move(flop, "RESET_B", near[0].findITerm("RESET_B").getNet())

# Join chain 7 ahead of its flop nearest the spare
chain = []
inst = follow(block.findBTerm("scan_in[7]").getNet())
while inst is not None:
    chain.append(inst)
    inst = follow(inst.findITerm("Q").getNet())
after = min(chain[1:], key=lambda inst: distance(inst, flop))
link = odb.dbNet.create(block, "spare_eco_scan_link")
move(flop, "SCD", after.findITerm("SCD").getNet())
move(flop, "SCE", after.findITerm("SCE").getNet())
move(after, "SCD", link)
move(flop, "Q", link)
print(f"chain 7 of {len(chain)} flops joined ahead of {after.getName()}; clock {near[0].findITerm('CLK').getNet().getName()}")
odb.write_db(db, f"{folder}/taken.odb")

# Move one input of a free NAND2 off its tie net, keeping dont_touch
spare = block.findInst("spare_g01_nand2_0")
tie = spare.findITerm("A").getNet()
spare.setDoNotTouch(False)
move(spare, "A", near[0].findITerm("Q").getNet())
spare.setDoNotTouch(True)
odb.write_db(db, f"{folder}/untied.odb")
spare.setDoNotTouch(False)
move(spare, "A", tie)
spare.setDoNotTouch(True)

# Clear dont_touch on a free inverter
block.findInst("spare_g01_inv_0").setDoNotTouch(False)
odb.write_db(db, f"{folder}/touchable.odb")
PYTHON
mkdir -p "$SCRATCH/spare_eco" "$SCRATCH/scan"
openroad -no_splash -python -exit "$SCRATCH/spare_eco.py" "$RESULTS/3_place.odb" "$SCRATCH/spare_eco" \
  >"$SCRATCH/spare_eco.log" 2>&1
TAKEN=$SCRATCH/spare_eco/taken.txt
printf 'spare_g00_flop_0\nspare_g00_nor2_0\n' >"$TAKEN"
printf 'spare_g00_nor2_0\n' >"$SCRATCH/spare_eco/gate_only.txt"
printf 'spare_g00_flop_0\nspare_g00_nor2_0\nu_reset_sync.stage1$_DFF_PN0_\n' >"$SCRATCH/spare_eco/not_spare.txt"
printf 'spare_g00_flop_0\nspare_g00_nor2_0\nspare_g18_nand2_0\n' >"$SCRATCH/spare_eco/unknown.txt"
printf 'spare_g00_nand2_0\n' >"$SCRATCH/spare_eco/nand2.txt"
printf 'spare_g00_flop_0\n' >"$SCRATCH/spare_eco/flop.txt"

# Floorplan check with the taken list: the change itself passes
expect_pass floorplan_taken "FLOORPLAN CHECK PASS" \
  python3 scripts/check_floorplan.py --results "$RESULTS" --config flow/config.mk \
  --placed-db "$SCRATCH/spare_eco/taken.odb" --taken "$TAKEN"

# Floorplan check: a free spare wired in or touchable, and lists that name
# a register, no instance at all, or are missing
expect_fail floorplan_taken_untied "FAIL  every input of the spares outside the taken list is on a tie net (1 not)" \
  python3 scripts/check_floorplan.py --results "$RESULTS" --config flow/config.mk \
  --placed-db "$SCRATCH/spare_eco/untied.odb" --taken "$TAKEN"
expect_fail floorplan_taken_touchable "FAIL  every spare gate and tie cell outside the taken list is dont_touch (1 not)" \
  python3 scripts/check_floorplan.py --results "$RESULTS" --config flow/config.mk \
  --placed-db "$SCRATCH/spare_eco/touchable.odb" --taken "$TAKEN"
expect_fail floorplan_taken_not_spare "_DFF_PN0_ is no spare cell" \
  python3 scripts/check_floorplan.py --results "$RESULTS" --config flow/config.mk \
  --placed-db "$SCRATCH/spare_eco/taken.odb" --taken "$SCRATCH/spare_eco/not_spare.txt"
expect_fail floorplan_taken_unknown "spare_g18_nand2_0 is not in the database" \
  python3 scripts/check_floorplan.py --results "$RESULTS" --config flow/config.mk \
  --placed-db "$SCRATCH/spare_eco/taken.odb" --taken "$SCRATCH/spare_eco/unknown.txt"
expect_fail floorplan_taken_missing "FAIL  cannot read taken list" \
  python3 scripts/check_floorplan.py --results "$RESULTS" --config flow/config.mk \
  --placed-db "$SCRATCH/spare_eco/taken.odb" --taken "$SCRATCH/spare_eco/nowhere.txt"

# Floorplan check: a taken flop on a chain of 644 flops, which unbalances it
expect_fail floorplan_taken_unbalanced "FAIL  chains balanced within one flop (643..645)" \
  python3 scripts/check_floorplan.py --results "$RESULTS" --config flow/config.mk \
  --placed-db "$SCRATCH/spare_chain/3_place.odb" --taken "$SCRATCH/spare_eco/flop.txt"

# Chain trace: the flop on chain 7 fails unless the list names it
expect_fail scan_flush_taken_unlisted "chain 7 reaches spare flop spare_g00_flop_0, which the taken list does not name" \
  scripts/scan_flush.sh --out "$SCRATCH/scan" --taken "$SCRATCH/spare_eco/gate_only.txt" \
  "$SCRATCH/spare_eco/taken.odb"
expect_pass scan_chains_taken "Chain 7: 644 flops" \
  env SCAN_DB="$SCRATCH/spare_eco/taken.odb" SCAN_NETLIST="$SCRATCH/scan/taken.v" \
  SCAN_CHAINS="$SCRATCH/scan/taken_chains.txt" SCAN_TAKEN="$TAKEN" \
  openroad -no_init -no_splash -exit -threads 1 scripts/scan_chains.tcl

# Nearest spare: a NAND2 on the list is skipped, though its inputs are still tied
expect_pass nearest_spare_taken "53 free, 0 in use, 1 skipped as taken" \
  env SPARE_DB="$SCRATCH/spare_eco/taken.odb" SPARE_TAKEN="$SCRATCH/spare_eco/nand2.txt" \
  SPARE_KIND=nand2 SPARE_X=128.16 SPARE_Y=723.87 SPARE_COUNT=3 \
  openroad -no_init -no_splash -exit -threads 1 scripts/nearest_spare.tcl
if grep -q "^spare_g00_nand2_0 " "$SCRATCH/nearest_spare_taken.log"; then
  echo "MISS  nearest_spare_taken: spare_g00_nand2_0 is listed although taken"
  misses=$((misses + 1))
fi

# Spare table: the taken spares marked used, and a list naming no instance
expect_pass spare_table_taken "324 cells, 2 used" \
  python3 scripts/spare_table.py "$SCRATCH/spare_eco/taken.odb" "$SCRATCH/spares_taken.inc" --taken "$TAKEN"
expect_fail spare_table_taken_unknown "spare_g18_nand2_0 in .* is not in the database" \
  python3 scripts/spare_table.py "$SCRATCH/spare_eco/taken.odb" "$SCRATCH/spares_taken.inc" \
  --taken "$SCRATCH/spare_eco/unknown.txt"

# Bank power: inputs from the sign-off run in SIGNOFF_DIR
SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff/nampula_dru}
ACTIVITY=$SIGNOFF_DIR/activity/activity.tcl
INSTANCES=$SIGNOFF_DIR/power/instances.tsv
SRAM_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib

expect_fail bank_power_missing "is missing or empty" \
  python3 scripts/bank_power.py --activity "$SCRATCH/nowhere.tcl" --instances "$INSTANCES" --run test

# Bank power: a Liberty line with a stray figure
sed '0,/values (37.8200);/s//values (37.8200) 12;/' "$SRAM_LIB" >"$SCRATCH/bank_garbled.lib"
expect_fail bank_power_unparsed "cannot parse 'values (37.8200) 12;'" \
  python3 scripts/bank_power.py --liberty "$SCRATCH/bank_garbled.lib" --activity "$ACTIVITY" \
  --instances "$INSTANCES" --run test

# Hand-off SPEF copy: a header without a date line
printf '*SPEF "ieee 1481-1999"\n*DESIGN "nampula_dru"\n*VENDOR "test"\n*NAME_MAP\n*1 a\n' >"$SCRATCH/undated.spef"
expect_fail handoff_spef_undated "0 \*DATE lines in the header" \
  python3 scripts/handoff_spef.py "$SCRATCH/undated.spef" "$SCRATCH/undated_copy.spef"

# Cases that need a routed block and its sign-off run, which CI does not
# build. make signoff runs them with ROUTED_CASES=1.
if [[ ${ROUTED_CASES:-0} == 1 ]]; then
# Bank power: a pin the macro does not have
sed 's/u_bank0\.u_macro\.A_REN)/u_bank0.u_macro.A_RENX)/' "$ACTIVITY" >"$SCRATCH/bank_unknown_pin.tcl"
expect_fail bank_power_unknown_pin "which the Liberty cell does not have" \
  python3 scripts/bank_power.py --activity "$SCRATCH/bank_unknown_pin.tcl" --instances "$INSTANCES" --run test

# Bank power: a read enable whose duty no longer fits the memory enable
sed 's/\(u_bank1\.u_macro\.A_REN)" {[0-9.e+]*\) [0-9.e+-]*}/\1 0.3}/' "$ACTIVITY" >"$SCRATCH/bank_duty.tcl"
expect_fail bank_power_duty "do not give read and write counts" \
  python3 scripts/bank_power.py --activity "$SCRATCH/bank_duty.tcl" --instances "$INSTANCES" --run test

# Bank power: a clock group whose condition repeats another's, so that one
# enable state has two groups and another none. The per-cycle model sees
# only the read, write and idle states; the model with independent enables
# weights all eight and must stop.
sed 's/when : "!A_MEN  & A_WEN  & !A_REN";/when : "A_MEN  \& A_WEN  \& A_REN";/' "$SRAM_LIB" >"$SCRATCH/bank_state.lib"
expect_fail bank_power_state "power groups apply in enable state" \
  python3 scripts/bank_power.py --liberty "$SCRATCH/bank_state.lib" --activity "$ACTIVITY" \
  --instances "$INSTANCES" --run test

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

# ECO check: a round result that misses timing against an input that met
# it, made by timing the base block at a 6.0 ns period
echo "setup_wns 0.1 hold_wns 0.1 setup_failing 0 hold_failing 0" >"$SCRATCH/eco_better.figures"
sed 's/-period 7.52/-period 6.0/' constraints/nampula_dru.flow.sdc >"$SCRATCH/eco_fast.sdc"
expect_fail eco_worse "ECO CHECK FAIL" \
  env ECO_CHECK_DB="$RESULTS/6_final.odb" ECO_CHECK_SPEF=build/signoff/parasitics_base/parasitics \
  ECO_FIGURES="$SCRATCH/eco_base.figures" ECO_BASELINE="$SCRATCH/eco_better.figures" \
  NAMPULA_SDC="$SCRATCH/eco_fast.sdc" SRAM_VIEWS=build/views \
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

# Hand-off check: the views with one SPEF copied with its header date
HANDOFF_DEF=${HANDOFF_DEF:-build/flow/results/ihp-sg13g2/nampula_dru/eco2/6_final.def}
rm -rf "$SCRATCH/handoff_dated"
mkdir -p "$SCRATCH/handoff_dated"
for view in build/handoff/*; do
  ln -s "$PWD/$view" "$SCRATCH/handoff_dated/"
done
rm -f "$SCRATCH/handoff_dated/nampula_dru_typ_1p20V_25C.spef"
cp "$SIGNOFF_DIR/parasitics/typ_1p20V_25C.spef" "$SCRATCH/handoff_dated/nampula_dru_typ_1p20V_25C.spef"
expect_fail handoff_spef_dated "FAIL  typ_1p20V_25C: SPEF header date empty" \
  python3 scripts/check_handoff.py --dir "$SCRATCH/handoff_dated" --def "$HANDOFF_DEF"

# Floorplan check of a final database: the spare change of the placed cases
# made on the routed block passes, and its copy with a free NAND2 wired in fails
ROUTED_FINAL=${ROUTED_FINAL:-build/flow/results/ihp-sg13g2/nampula_dru/eco2/6_final.odb}
mkdir -p "$SCRATCH/spare_eco_final"
openroad -no_splash -python -exit "$SCRATCH/spare_eco.py" "$ROUTED_FINAL" "$SCRATCH/spare_eco_final" \
  >"$SCRATCH/spare_eco_final.log" 2>&1
expect_pass floorplan_final_taken "FLOORPLAN CHECK PASS" \
  python3 scripts/check_floorplan.py --config flow/config.mk \
  --final-db "$SCRATCH/spare_eco_final/taken.odb" --taken "$TAKEN"
expect_fail floorplan_final_untied "FAIL  every input of the spares outside the taken list is on a tie net (1 not)" \
  python3 scripts/check_floorplan.py --config flow/config.mk \
  --final-db "$SCRATCH/spare_eco_final/untied.odb" --taken "$TAKEN"
else
  echo "NOT RUN bank_power_unknown_pin bank_power_duty bank_power_state address_hold eco_worse handoff_gds handoff_spef_dated floorplan_final_taken floorplan_final_untied: they need a routed block (ROUTED_CASES=1)"
fi

# Pin check: a copy of the committed pin file passes, and copies with
# clk_core one Metal2 track (0.48 um) east or without rst_n fail
PINS=flow/grade150_pins.txt
cp "$PINS" "$SCRATCH/pins_copy.txt"
awk '$1 == "pin" && $2 == "clk_core" {$6 += 480; $8 += 480} {print}' "$PINS" >"$SCRATCH/pins_moved.txt"
grep -v '^pin rst_n ' "$PINS" >"$SCRATCH/pins_dropped.txt"
expect_pass pins_dump "PINS CHECK PASS" \
  python3 scripts/check_pins.py --pins "$PINS" --dump "$SCRATCH/pins_copy.txt"
expect_fail pins_dump_moved "clk_core: Metal2 (628220 0 628420 720) in the pin file, Metal2 (628700 0 628900 720) in the dump" \
  python3 scripts/check_pins.py --pins "$PINS" --dump "$SCRATCH/pins_moved.txt"
expect_fail pins_dump_dropped "rst_n is in the pin file only" \
  python3 scripts/check_pins.py --pins "$PINS" --dump "$SCRATCH/pins_dropped.txt"
expect_fail pins_dump_missing "FAIL  cannot read dump" \
  python3 scripts/check_pins.py --pins "$PINS" --dump "$SCRATCH/nowhere.txt"

# Write small abstracts from the pin files, so that the LEF cases need no build
cat >"$SCRATCH/pins_lef.py" <<'PYTHON'
import sys
from decimal import Decimal
source, target = sys.argv[1:3]
ports, units, die = {}, None, None
for line in open(source):
    fields = line.split()
    if fields[:1] == ["units"]:
        units = Decimal(fields[1])
    elif fields[:1] == ["die"]:
        die = [Decimal(v) for v in fields[1:]]
    elif fields[:1] == ["pin"]:
        ports.setdefault(fields[1], (fields[2], fields[3], []))[2].append(fields[4:9])
with open(target, "w") as lef:
    lef.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n')
    lef.write(f"UNITS\n    DATABASE MICRONS {units} ;\nEND UNITS\n\n")
    lef.write(f"MACRO nampula_dru\n  FOREIGN nampula_dru 0 0 ;\n  CLASS BLOCK ;\n")
    lef.write(f"  SIZE {(die[2] - die[0]) / units:f} BY {(die[3] - die[1]) / units:f} ;\n")
    for name, (direction, use, shapes) in ports.items():
        lef.write(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT\n")
        for layer in sorted({shape[0] for shape in shapes}):
            lef.write(f"      LAYER {layer} ;\n")
            for shape in shapes:
                if shape[0] == layer:
                    lef.write("        RECT  " + " ".join(f"{Decimal(v) / units:f}" for v in shape[1:]) + " ;\n")
        lef.write(f"    END\n  END {name}\n")
    lef.write("END nampula_dru\nEND LIBRARY\n")
PYTHON
for name in copy moved dropped; do
  python3 "$SCRATCH/pins_lef.py" "$SCRATCH/pins_$name.txt" "$SCRATCH/pins_$name.lef"
done
head -n 40 "$SCRATCH/pins_copy.lef" >"$SCRATCH/pins_cut.lef"

# Pin check on abstracts: the same pins pass, and a pin moved, a pin dropped
# or a file cut short fail
expect_pass pins_lef "PINS CHECK PASS" \
  python3 scripts/check_pins.py --reference-lef "$SCRATCH/pins_copy.lef" --lef "$SCRATCH/pins_copy.lef" --macro nampula_dru
expect_fail pins_lef_moved "clk_core: Metal2 RECT 628.7 0 628.9 0.72, reference Metal2 RECT 628.22 0 628.42 0.72" \
  python3 scripts/check_pins.py --reference-lef "$SCRATCH/pins_copy.lef" --lef "$SCRATCH/pins_moved.lef" --macro nampula_dru
expect_fail pins_lef_dropped "PIN rst_n is missing" \
  python3 scripts/check_pins.py --reference-lef "$SCRATCH/pins_copy.lef" --lef "$SCRATCH/pins_dropped.lef" --macro nampula_dru
expect_fail pins_lef_cut "ends inside" \
  python3 scripts/check_pins.py --reference-lef "$SCRATCH/pins_copy.lef" --lef "$SCRATCH/pins_cut.lef" --macro nampula_dru

if ((misses)); then
  echo "TEST FAIL: $misses case(s) without the expected result"
  exit 1
fi
echo "TEST PASS"
