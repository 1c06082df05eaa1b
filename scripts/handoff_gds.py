#!/usr/bin/env python3
# Hand-off layout

import argparse
import hashlib
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def differences(first, second):
    """Compare with LayoutDiff, and name the layers whose shape counts differ."""
    if db.LayoutDiff().compare(first, second):
        return []
    found = []
    for index in first.layer_indexes():
        info = first.get_info(index)
        other = second.find_layer(info)
        counts = [sum(cell.shapes(index).size() for cell in first.each_cell()),
                  0 if other is None else sum(cell.shapes(other).size() for cell in second.each_cell())]
        if counts[0] != counts[1]:
            found.append(f"layer {info}: {counts[0]} shapes in the source, {counts[1]} in the copy")
    names = [sorted(cell.name for cell in layout.each_cell()) for layout in (first, second)]
    if names[0] != names[1]:
        found.append(f"cells differ: {sorted(set(names[0]) ^ set(names[1]))[:5]}")
    return found or ["LayoutDiff reports a difference in place or shape, not in count"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off GDS without timestamps and compare it with its source")
    parser.add_argument("source", help="GDS that sign-off reads")
    parser.add_argument("copy", help="hand-off GDS to write, or to compare with --compare")
    parser.add_argument("--compare", action="store_true", help="compare the two files only")
    args = parser.parse_args()

    source = read(args.source)
    print(f"Read {args.source}: {source.cells()} cells, top {source.top_cell().name}", flush=True)

    # Write the copy with zero dates in the library and structure headers, so
    # that a rebuild of the same database gives the same bytes
    if not args.compare:
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.gds2_write_timestamps = False
        source.write(args.copy, options)
        print(f"Wrote {args.copy} without timestamps", flush=True)

    # Compare cells, layers, instances and shapes with the source
    found = differences(source, read(args.copy))
    if found:
        for text in found:
            print(f"FAIL  {text}", flush=True)
        print(f"handoff_gds: {args.copy} differs from {args.source}", flush=True)
        sys.exit(1)
    print(f"PASS  {args.copy} holds the same layout as {args.source}", flush=True)
    print(f"SHA-256 {sha256(args.copy)} {args.copy}", flush=True)


if __name__ == "__main__":
    main()
