#!/usr/bin/env python3
# Nets whose extraction changed

import argparse
import re
import sys


def net_caps(path):
    names = {}
    caps = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"FAIL: {path}: cannot read '{line.rstrip()}'")
                caps[names.get(fields[1], fields[1])] = float(fields[2])
            else:
                match = re.match(r"^(\*\d+) (\S+)$", line.rstrip())
                if match:
                    # The database escapes only brackets and slashes
                    names[match.group(1)] = re.sub(r"\\([^\[\]/])", r"\1", match.group(2))
    if not caps:
        sys.exit(f"FAIL: {path} holds no net")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="SPEF of the start")
    parser.add_argument("--after", required=True, help="SPEF of the result")
    parser.add_argument("--routed", required=True, help="nets that the change routed")
    parser.add_argument("--threshold", type=float, default=0.0, help="pF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    before = net_caps(args.before)
    after = net_caps(args.after)
    with open(args.routed) as handle:
        routed = {line.strip() for line in handle if line.strip()}

    # Held nets whose capacitance moved with the new wires beside them
    changed = sorted((after[name] - before[name], name) for name in after
                     if name in before and name not in routed
                     and abs(after[name] - before[name]) > args.threshold)
    clocks = [name for _, name in changed if name.startswith("clknet_")]
    with open(args.output, "w") as handle:
        handle.write("".join(f"{name}\n" for _, name in changed))
    print(f"{len(changed)} held nets changed their capacitance by more than "
          f"{args.threshold * 1000:.2f} fF, {len(clocks)} of them clock nets")
    for change, name in changed[:3] + changed[-3:]:
        print(f"  {change * 1000:+.2f} fF {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
