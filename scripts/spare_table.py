#!/usr/bin/env python3
# Spare cell table

import argparse
import os
import re
import sys

SPARE = re.compile(r"^spare_(g\d+)_([a-z0-9]+)_\d+$")
KINDS = [("nand2", "NAND2"), ("nor2", "NOR2"), ("inv", "INV"), ("mux2", "MUX2"),
         ("flop", "Scan flop"), ("tielo", "Tie low"), ("tiehi", "Tie high")]
LANE_BANK = re.compile(r"g_lane\\?\[(\d+)\\?\]\.u_lane.*u_bank(\d)\.u_macro$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")


def region(banks, x, y):
    """Name the floorplan region that holds a point."""
    for lane in range(4):
        upper, lower = banks[(lane, 0)], banks[(lane, 1)]
        if upper.xMin() <= x <= upper.xMax() and lower.yMax() <= y <= upper.yMin():
            return f"lane {lane} channel"
    if y >= max(box.yMax() for box in banks.values()):
        return "north strip"
    if x >= max(box.xMax() for box in banks.values()):
        return "east strip"
    return "elsewhere"


def tied(net):
    """True for a net driven by a tie cell."""
    return net is not None and any(iterm.isOutputSignal() and TIE.match(iterm.getInst().getMaster().getName())
                                   for iterm in net.getITerms())


def connected(inst, spares):
    """True for a spare with an input off the tie nets, or an output that drives the design."""
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and not tied(net):
            return True
        if iterm.isOutputSignal() and net is not None:
            if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
                return True
            if any(pin.isInputSignal() and pin.getInst().getName() not in spares for pin in net.getITerms()):
                return True
    return False


def simple_table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Write the spare cell table for the integration notes.")
    parser.add_argument("database", help="placed or routed database")
    parser.add_argument("table", help="RST include to write")
    parser.add_argument("--taken", default=os.environ.get("SPARE_TAKEN") or None,
                        help="spares taken by a metal-only change, one instance a line (default: SPARE_TAKEN)")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        raise SystemExit(f"ERROR: cannot read {args.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"Reading {args.database}", flush=True)

    # Find the lane banks and the spare groups
    banks = {}
    for inst in block.getInsts():
        match = LANE_BANK.search(inst.getName())
        if inst.getMaster().isBlock() and match:
            banks[(int(match.group(1)), int(match.group(2)))] = inst.getBBox()
    if len(banks) != 8:
        raise SystemExit(f"ERROR: found {len(banks)} lane banks, expected 8")

    groups = {}
    spares = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if not match:
            continue
        spares[inst.getName()] = inst
        group = groups.setdefault(match.group(1), {"boxes": [], "kinds": {}, "used": {}})
        group["boxes"].append(inst.getBBox())
        kinds = group["kinds"]
        kinds[match.group(2)] = kinds.get(match.group(2), 0) + 1
    if not groups:
        raise SystemExit(f"ERROR: no spare cells in {args.database}")
    unknown = {kind for group in groups.values() for kind in group["kinds"]} - {kind for kind, _ in KINDS}
    if unknown:
        raise SystemExit(f"ERROR: spare kinds without a column: {', '.join(sorted(unknown))}")

    # Read the taken list, which must name spares of this database
    taken = set()
    if args.taken:
        if not os.path.isfile(args.taken):
            raise SystemExit(f"ERROR: cannot read the taken list {args.taken}")
        with open(args.taken) as handle:
            taken = {line.strip() for line in handle if line.strip()}
        for name in sorted(taken):
            if block.findInst(name) is None:
                raise SystemExit(f"ERROR: {name} in {args.taken} is not in the database")
            if name not in spares:
                raise SystemExit(f"ERROR: {name} in {args.taken} is no spare cell")
        print(f"Reading {args.taken}: {len(taken)} spares taken", flush=True)

    # Mark a spare used when the list names it or when it is wired into the design
    used = []
    for name, inst in sorted(spares.items()):
        if name in taken or connected(inst, spares):
            match = SPARE.match(name)
            nets = [iterm.getNet().getName() for iterm in inst.getITerms()
                    if iterm.isOutputSignal() and iterm.getNet() is not None]
            used.append((name, match.group(1), match.group(2), nets))
            kinds = groups[match.group(1)]["used"]
            kinds[match.group(2)] = kinds.get(match.group(2), 0) + 1

    def count(total, in_use):
        return f"{total} ({in_use} used)" if in_use else str(total)

    # Build the rows, one for each group, with its box's center
    header = ["Group", "Region", "x (um)", "y (um)"] + [title for _, title in KINDS]
    rows = []
    totals = {kind: 0 for kind, _ in KINDS}
    used_totals = {kind: 0 for kind, _ in KINDS}
    for name, group in sorted(groups.items()):
        x0 = min(box.xMin() for box in group["boxes"])
        y0 = min(box.yMin() for box in group["boxes"])
        x1 = max(box.xMax() for box in group["boxes"])
        y1 = max(box.yMax() for box in group["boxes"])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        cells = []
        for kind, _ in KINDS:
            totals[kind] += group["kinds"].get(kind, 0)
            used_totals[kind] += group["used"].get(kind, 0)
            cells.append(count(group["kinds"].get(kind, 0), group["used"].get(kind, 0)))
        rows.append([name, region(banks, x, y), f"{x / dbu:.2f}", f"{y / dbu:.2f}"] + cells)
    total = ["All", f"{sum(totals.values())} cells", "", ""] + [count(totals[kind], used_totals[kind])
                                                                for kind, _ in KINDS]

    # Keep the total as the last row, with no rule above it, which a simple
    # table would take as its end
    text = [f".. Generated by scripts/spare_table.py (make spare-table) from {os.path.basename(args.database)}; do not edit",
            ""] + simple_table(header, rows + [total]) + [""]

    # List the used spares and the nets they drive
    titles = dict(KINDS)
    if used:
        listed = [[f"``{name}``", group, titles[kind], ", ".join(f"``{net}``" for net in nets) or "nothing"]
                  for name, group, kind, nets in used]
        text += ["The spares in use, and the nets they drive:", ""]
        text += simple_table(["Cell", "Group", "Kind", "Drives"], listed) + [""]
    with open(args.table, "w") as handle:
        handle.write("\n".join(text))
    print(f"Wrote {args.table}: {len(groups)} groups, {sum(totals.values())} cells, {len(used)} used")


try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

if __name__ == "__main__":
    main()
