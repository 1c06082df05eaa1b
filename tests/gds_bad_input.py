#!/usr/bin/env python3
# Damaged GDS for the layer comparison

import argparse
import os
import sys

import klayout.db as db

TOP = "nampula_dru"
METAL2 = (10, 0)
ACTIV = (1, 0)
RECTANGLE_UM = 2.0
MOVE_UM = 0.48
NAME_PROPERTY = 1
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


def uncovered_box(layout, top, layer, size):
    """First candidate square that the layer does not already cover."""
    index = layout.layer(db.LayerInfo(*layer))
    die = top.bbox()
    for fraction_x, fraction_y in ((0.5, 0.5), (0.25, 0.25), (0.75, 0.75), (0.25, 0.75), (0.75, 0.25)):
        x = die.left + int(die.width() * fraction_x)
        y = die.bottom + int(die.height() * fraction_y)
        box = db.Box(x, y, x + size, y + size)
        covered = db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)
        if covered.area() < box.area():
            return index, box, box.area() - covered.area()
    sys.exit(f"gds_bad_input: no free place for {layer[0]}/{layer[1]}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one Metal2 and one Activ "
                                                 "rectangle added and one standard cell moved")
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("output", help="damaged GDS to write")
    args = parser.parse_args()

    # Read the source
    layout = db.Layout()
    try:
        layout.read(args.source)
    except RuntimeError as error:
        sys.exit(f"gds_bad_input: cannot read {args.source}: {error}")
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"gds_bad_input: {args.source} has no cell {TOP}")
    dbu = layout.dbu
    print(f"Read {args.source}", flush=True)

    # Add one rectangle on each layer where it changes the mask
    size = round(RECTANGLE_UM / dbu)
    for name, layer in (("Metal2", METAL2), ("Activ", ACTIV)):
        index, box, new_area = uncovered_box(layout, top, layer, size)
        top.shapes(index).insert(box)
        print(f"Added a {RECTANGLE_UM} um square on {name} ({layer[0]}/{layer[1]}) at "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) um, {new_area * dbu * dbu:.3f} um2 of it new",
              flush=True)

    # Move the first named logic cell to the right
    candidates = []
    for inst in top.each_inst():
        cell = inst.cell.name
        name = inst.property(NAME_PROPERTY)
        if cell.startswith("sg13g2_") and not cell.startswith(FILL_PREFIXES) and name is not None:
            candidates.append((str(name), inst))
    if not candidates:
        sys.exit(f"gds_bad_input: no named standard cell in {TOP}")
    name, inst = min(candidates, key=lambda item: item[0])
    before = inst.trans.disp
    inst.transform(db.Trans(db.Vector(round(MOVE_UM / dbu), 0)))
    after = inst.trans.disp
    print(f"Moved {name} ({inst.cell.name}) by {MOVE_UM} um in x: "
          f"({before.x * dbu:.3f}, {before.y * dbu:.3f}) -> ({after.x * dbu:.3f}, {after.y * dbu:.3f}) um",
          flush=True)

    # Write without dates, like the hand-off copy
    directory = os.path.dirname(args.output)
    if directory:
        os.makedirs(directory, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"Wrote {args.output}", flush=True)


if __name__ == "__main__":
    main()
