#!/usr/bin/env python3
# Copy a SPEF for the hand-off with its *DATE header line emptied, so that a
# rebuild of the same database gives the same checksum. Every other line is
# copied unchanged; the script fails unless the header holds exactly one
# *DATE line ahead of the first *NAME_MAP, *PORTS or *D_NET section.

import argparse
import os
import re
import sys

DATE = re.compile(r'^\*DATE\s+"[^"]*"\s*$')
EMPTY_DATE = '*DATE ""\n'
HEADER_END = ("*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*D_NET", "*R_NET")


def copy(source, target):
    if not os.path.isfile(source) or os.path.getsize(source) == 0:
        sys.exit(f"FAIL  {source} is missing or empty")
    dates = 0
    in_header = True
    temporary = target + ".tmp"
    with open(source) as inp, open(temporary, "w") as out:
        for number, line in enumerate(inp, 1):
            if in_header and line.startswith(HEADER_END):
                in_header = False
            if in_header and line.startswith("*DATE"):
                if not DATE.match(line):
                    sys.exit(f"FAIL  {source}:{number}: cannot parse {line.strip()!r}")
                dates += 1
                line = EMPTY_DATE
            out.write(line)
    if in_header:
        sys.exit(f"FAIL  {source}: no *NAME_MAP, *PORTS or net section after the header")
    if dates != 1:
        sys.exit(f"FAIL  {source}: {dates} *DATE lines in the header, expected one")
    os.replace(temporary, target)
    print(f"PASS  {target}: copy of {source} with the *DATE line emptied")


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF without its header date")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    copy(args.source, args.target)


if __name__ == "__main__":
    main()
