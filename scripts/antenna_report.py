#!/usr/bin/env python3
# Antenna deck report

import sys
import xml.etree.ElementTree as ElementTree


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_report.py REPORT.lyrdb")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL  cannot read {sys.argv[1]}: {error}")
        return 1
    items = root.find("items")
    if items is None:
        print(f"FAIL  {sys.argv[1]} has no items section")
        return 1

    # Count the violations by rule
    counts = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "unnamed").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    for rule, count in sorted(counts.items()):
        print(f"FAIL  {rule}: {count}")
    if counts:
        print(f"ANTENNA DECK: {sum(counts.values())} violations")
        return 1
    print("ANTENNA DECK: no violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
