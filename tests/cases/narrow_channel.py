# Bad input for scripts/check_floorplan.py: the lane column channel narrowed

import sys

import odb

source, target, shift_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
shift = int(round(shift_um * block.getDbUnitsPerMicron()))

# Move the east column's banks, lanes 1 and 3, west by the shift
moved = 0
for inst in block.getInsts():
    name = inst.getName()
    if not inst.getMaster().isBlock() or not ("g_lane\\[1\\]" in name or "g_lane\\[3\\]" in name):
        continue
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x - shift, y)
    inst.setPlacementStatus(status)
    moved += 1
if moved != 4:
    raise SystemExit(f"ERROR: moved {moved} banks of lanes 1 and 3, expected 4")
print(f"banks of lanes 1 and 3 moved {shift_um:g} um west")
odb.write_db(db, target)
