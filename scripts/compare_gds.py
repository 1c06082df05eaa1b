#!/usr/bin/env python3
# Layer-by-layer GDS comparison

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "nampula_dru"
THREADS = 4
LYP = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
NAME_PROPERTY = 1
ROUTING_LAYER = re.compile(r"^(Top)?(Metal|Via)\d\.")
ORIENTATIONS = ["R0", "R90", "R180", "R270", "MX", "MXR90", "MY", "MYR90"]
LISTED = 20
COLUMNS = ["Layer", "GDS", "Shapes before", "Shapes after", "Labels before",
           "Labels after", "XOR um2", "Labels differ", "Result"]


class Bad(Exception):
    pass


def say(text):
    print(text, flush=True)


def gds_number(key):
    return f"{key[0]}/{key[1]}"


def read_layer_names(path):
    names = {}
    for node in ElementTree.parse(path).iter("properties"):
        match = re.search(r"(\d+)/(\d+)", node.findtext("source") or "")
        name = (node.findtext("name") or "").strip()
        if match and name:
            names.setdefault((int(match[1]), int(match[2])), name)
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Bad(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Bad(f"cannot read {path}: {str(error).strip()}")
    top = layout.cell(top_name)
    if top is None or not top.is_top():
        raise Bad(f"{path} has no top cell {top_name}")
    return layout, top


def multiplicity(layout, top):
    """Number of times each cell is placed under the top cell, arrays expanded."""
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index]:
            for inst in layout.cell(index).each_inst():
                counts[inst.cell_index] += counts[index] * inst.cell_inst.size()
    return counts


# Count shapes from the hierarchy, because the deep store splits large
# polygons and its count is not the number of shapes drawn
def flat_counts(layout, times_placed, index):
    shapes = texts = 0
    for cell_index, times in times_placed.items():
        own = layout.cell(cell_index).shapes(index)
        if own.is_empty():
            continue
        own_texts = sum(1 for _ in own.each(db.Shapes.STexts))
        shapes += times * (own.size() - own_texts)
        texts += times * own_texts
    return shapes, texts


def flat_labels(top, index):
    return collections.Counter((text.string, text.x, text.y)
                               for text in db.Texts(top.begin_shapes_rec(index)).each())


def own_labels(cell, index):
    return collections.Counter((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                               for shape in cell.shapes(index).each(db.Shapes.STexts))


def child_instances(cell):
    return collections.Counter((inst.cell.name, str(inst.cplx_trans), inst.na, inst.nb,
                                str(inst.a), str(inst.b)) for inst in cell.each_inst())


def placements(top):
    """Top-cell placements as (cell, x, y, orientation), with instance names where stored."""
    keys = collections.Counter()
    names = collections.defaultdict(list)
    for inst in top.each_inst():
        cell = inst.cell.name
        name = inst.property(NAME_PROPERTY)
        for trans in inst.cell_inst.each_trans():
            key = (cell, trans.disp.x, trans.disp.y, ORIENTATIONS[trans.rot])
            keys[key] += 1
            if name is not None:
                names[key].append(str(name))
    return keys, names


def cell_layers(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def describe(key, names):
    name = names.get(key)
    return f"{name} ({gds_number(key)})" if name else gds_number(key)


def format_area(um2):
    if um2 == 0:
        return "0"
    return f"{um2:.3f}" if um2 >= 0.001 else f"{um2:.6f}"


def expected_layers(text, names):
    keys = set()
    for entry in (part.strip() for part in text.split(",")):
        if not entry:
            continue
        number = re.fullmatch(r"(\d+)/(\d+)", entry)
        if number:
            keys.add((int(number[1]), int(number[2])))
            continue
        found = {key for key, name in names.items()
                 if name == entry or name.startswith(entry + ".")}
        if not found:
            raise Bad(f"--expect-only: no layer named {entry} in the layer properties")
        keys |= found
    if not keys:
        raise Bad("--expect-only: empty layer list")
    return keys


def where(key, dbu):
    cell, x, y, orient = key
    return f"{cell} at ({x * dbu:.3f}, {y * dbu:.3f}) {orient}"


def rst_table(rows):
    widths = [max(len(COLUMNS[column]), *(len(row[column]) for row in rows))
              for column in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(COLUMNS, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
              for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files layer by layer (flattened XOR of the top cell), "
                    "cell by cell and placement by placement")
    parser.add_argument("before", help="earlier GDS (release 1.1)")
    parser.add_argument("after", help="later GDS (release 1.2)")
    parser.add_argument("--top", default=TOP, help=f"top cell (default {TOP})")
    parser.add_argument("--table", metavar="FILE", help="also write the layer table as an RST simple table")
    parser.add_argument("--expect-only", metavar="LAYER,LAYER,...",
                        help="fail unless every changed layer is listed and no placement or cell "
                             "content differs; a bare name (Metal2) covers every purpose of that "
                             "layer, a full name (Metal2.drawing) or GDS number (10/0) only itself")
    parser.add_argument("--flat", action="store_true",
                        help="use flat regions instead of a deep shape store (slower, one thread)")
    parser.add_argument("--lyp", help="layer properties for names (default the SG13G2 file under $PDK_ROOT)")
    args = parser.parse_args()
    started = time.time()

    try:
        # Read layer names from the PDK
        lyp = args.lyp or os.path.join(os.environ.get("PDK_ROOT", ""), LYP)
        if os.path.isfile(lyp):
            names = read_layer_names(lyp)
            say(f"Layer names from {lyp}: {len(names)} layers")
        elif args.lyp or args.expect_only:
            raise Bad(f"layer properties {lyp} not found")
        else:
            names = {}
            say(f"WARNING layer properties {lyp} not found, layers are given by number only")
        expected = expected_layers(args.expect_only, names) if args.expect_only else None

        # Read both files
        sides = []
        for label, path in (("before", args.before), ("after", args.after)):
            say(f"Reading {label}: {path}")
            layout, top = read_layout(path, args.top)
            say(f"  {layout.cells()} cells, {top.child_instances()} instances in {args.top}, "
                f"dbu {layout.dbu} um")
            sides.append((layout, top))
        (first, first_top), (second, second_top) = sides
        if abs(first.dbu - second.dbu) > 1e-12:
            raise Bad(f"database units differ: {first.dbu} and {second.dbu} um")
    except Bad as error:
        say(f"compare_gds: {error}")
        sys.exit(1)
    dbu = first.dbu

    # List the layers of either file, created empty where missing
    keys = sorted({(info.layer, info.datatype)
                   for layout in (first, second)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    layers = {key: [layout.layer(db.LayerInfo(*key)) for layout in (first, second)] for key in keys}
    times_placed = [multiplicity(first, first_top), multiplicity(second, second_top)]

    # Choose the shape store
    if args.flat:
        store = None
        say(f"Comparing {len(keys)} layers with flat regions")
    else:
        store = db.DeepShapeStore()
        store.threads = THREADS
        say(f"Comparing {len(keys)} layers with a deep shape store, {THREADS} threads")

    # XOR each layer and compare its labels
    rows = []
    changed = []
    widths = [20, 7, 13, 13, 13, 13, 12, 13, 7]
    say("  ".join(title.ljust(width) for title, width in zip(COLUMNS, widths)).rstrip())
    for key in keys:
        regions = []
        counts = []
        for (layout, top), index, cells in zip(sides, layers[key], times_placed):
            iterator = top.begin_shapes_rec(index)
            regions.append(db.Region(iterator, store) if store else db.Region(iterator))
            counts.append(flat_counts(layout, cells, index))
        area = (regions[0] ^ regions[1]).area() * dbu * dbu
        labels_differ = 0
        if counts[0][1] or counts[1][1]:
            labels = [flat_labels(top, index) for (_, top), index in zip(sides, layers[key])]
            labels_differ = sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())
        result = "changed" if area > 0 or labels_differ else "same"
        if result == "changed":
            changed.append(key)
        row = [names.get(key, gds_number(key)), gds_number(key),
               str(counts[0][0]), str(counts[1][0]), str(counts[0][1]), str(counts[1][1]),
               format_area(area), str(labels_differ), result]
        rows.append(row)
        say("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    say(f"Layers compared after {time.time() - started:.0f} s")

    # Compare the cell list and each cell's own content
    say("Comparing cells")
    uses = [{cell.name: cell_layers(layout, cell) for cell in layout.each_cell()}
            for layout in (first, second)]
    via_cells = {name for name in set(uses[0]) | set(uses[1])
                 if all(side[name] and all(ROUTING_LAYER.match(names.get(key, "")) for key in side[name])
                        for side in uses if name in side)}
    only = [sorted(set(uses[0]) - set(uses[1])), sorted(set(uses[1]) - set(uses[0]))]
    content = {}
    for name in sorted((set(uses[0]) & set(uses[1])) - {args.top}):
        cells = [first.cell(name), second.cell(name)]
        differ = []
        for key in keys:
            indexes = layers[key]
            regions = [db.Region(cell.shapes(index)) for cell, index in zip(cells, indexes)]
            labels = [own_labels(cell, index) for cell, index in zip(cells, indexes)]
            if not (regions[0] ^ regions[1]).is_empty() or labels[0] != labels[1]:
                differ.append(names.get(key, gds_number(key)))
        if child_instances(cells[0]) != child_instances(cells[1]):
            differ.append("child instances")
        if differ:
            content[name] = differ
    say(f"  {len(uses[0])} cells before, {len(uses[1])} after, "
        f"{len(only[0])} only before, {len(only[1])} only after, "
        f"{len(content)} with different own content ({args.top} itself not included)")
    for label, listed in (("only before", only[0]), ("only after", only[1])):
        for name in listed:
            say(f"  {label}: {name}{' (via cell)' if name in via_cells else ''}")
    for name, differ in content.items():
        say(f"  content differs: {name} on {', '.join(differ)}")

    # Compare the top-cell placements, pairing moved instances by name
    say(f"Comparing instance placements of {args.top}")
    found = [placements(first_top), placements(second_top)]
    removed = found[0][0] - found[1][0]
    added = found[1][0] - found[0][0]
    by_name = [{}, {}]
    for side, difference in ((0, removed), (1, added)):
        for key in difference:
            for name in found[side][1].get(key, []):
                by_name[side][name] = key
    moved = sorted(set(by_name[0]) & set(by_name[1]))
    moved_keys = [collections.Counter(by_name[side][name] for name in moved) for side in (0, 1)]
    leftover = [removed - moved_keys[0], added - moved_keys[1]]

    def is_via(key):
        return key[0] in via_cells

    placed_moved = [name for name in moved if not is_via(by_name[0][name])]
    placed_left = [collections.Counter({key: n for key, n in side.items() if not is_via(key)})
                   for side in leftover]
    via_left = [collections.Counter({key: n for key, n in side.items() if is_via(key)})
                for side in leftover]
    placed_differ = len(placed_moved) + sum(placed_left[0].values()) + sum(placed_left[1].values())
    via_differ = sum(via_left[0].values()) + sum(via_left[1].values())
    say(f"  {sum(found[0][0].values())} placements before, {sum(found[1][0].values())} after")
    say(f"  cell placements that differ: {placed_differ} ({len(placed_moved)} moved or replaced, "
        f"{sum(placed_left[0].values())} only before, {sum(placed_left[1].values())} only after)")
    moves = []
    for name in placed_moved:
        old, new = by_name[0][name], by_name[1][name]
        kind = "moved" if old[0] == new[0] else "replaced"
        moves.append(f"{kind}: {name} {where(old, dbu)} -> {where(new, dbu)}")
    for line in moves[:LISTED]:
        say(f"  {line}")
    for label, side in (("only before", placed_left[0]), ("only after", placed_left[1])):
        for key in sorted(side)[:LISTED]:
            say(f"  {label}: {where(key, dbu)}")
    if placed_differ > LISTED:
        say(f"  (first {LISTED} of each kind listed)")

    # Report via cells apart from placed cells, because a metal change adds and
    # removes via instances. Their geometry is already in the layer table.
    say(f"  via placements that differ: {via_differ} "
        f"({sum(via_left[0].values())} only before, {sum(via_left[1].values())} only after)")
    changed_vias = sorted({key[0] for side in via_left for key in side})
    for cell in changed_vias:
        only_counts = [sum(n for key, n in side.items() if key[0] == cell) for side in via_left]
        say(f"  via cell {cell}: {only_counts[0]} only before, {only_counts[1]} only after")

    # Count instances by cell name
    counts = [collections.Counter(), collections.Counter()]
    for side in (0, 1):
        for key, n in found[side][0].items():
            counts[side][key[0]] += n
    count_differ = sorted(cell for cell in set(counts[0]) | set(counts[1])
                          if counts[0][cell] != counts[1][cell])
    say(f"  instance counts by cell name: {len(count_differ)} cells differ")
    for cell in count_differ[:LISTED]:
        say(f"  count {cell}: {counts[0][cell]} -> {counts[1][cell]}"
            f"{' (via cell)' if cell in via_cells else ''}")

    # Write the table for the run record
    if args.table:
        directory = os.path.dirname(args.table)
        if directory:
            os.makedirs(directory, exist_ok=True)
        with open(args.table, "w") as handle:
            handle.write(f".. Generated by scripts/compare_gds.py from {args.before} and "
                         f"{args.after}. Do not edit by hand.\n\n")
            handle.write("\n".join(rst_table(rows)) + "\n\n")
            handle.write(f"Cell placements that differ: {placed_differ}. Via placements that differ: "
                         f"{via_differ}. Cells whose own content differs: {len(content)}, "
                         f"cells in one file only: {len(only[0]) + len(only[1])}.\n")
        say(f"Wrote {args.table}")

    # Check the change against the expected layers
    failures = []
    if expected is not None:
        for key in changed:
            if key not in expected:
                failures.append(f"layer {describe(key, names)} changed and is not expected")
        failures += [f"instance {line}" for line in moves]
        for label, side in (("only before", placed_left[0]), ("only after", placed_left[1])):
            for key in sorted(side):
                failures.append(f"placement {label}: {where(key, dbu)}")
        for cell in changed_vias:
            outside = sorted((uses[0].get(cell, set()) | uses[1].get(cell, set())) - expected)
            if outside:
                failures.append(f"via cell {cell} placed differently and uses unexpected layers "
                                f"{', '.join(describe(key, names) for key in outside)}")
        for cell in count_differ:
            if cell not in via_cells:
                failures.append(f"instance count of {cell}: {counts[0][cell]} -> {counts[1][cell]}")
        for name, differ in content.items():
            failures.append(f"cell {name} differs on {', '.join(differ)}")
        for label, listed, side in (("only before", only[0], uses[0]), ("only after", only[1], uses[1])):
            for name in listed:
                if name not in via_cells or not side[name] <= expected:
                    failures.append(f"cell {name} {label}")
        for text in failures:
            say(f"FAIL  {text}")
        if not failures:
            say("PASS  only expected layers changed, placements and cells are the same")

    say(f"Elapsed {time.time() - started:.0f} s")
    listed = ", ".join(describe(key, names) for key in changed) or "none"
    say(f"compare_gds: {len(changed)} of {len(keys)} layers changed: {listed}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
