#!/usr/bin/env python3
# Endpoint slack before and after a metal-only change

import argparse
import math
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL: {path}:{number}: cannot read '{line.rstrip()}'")
            try:
                slacks[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                sys.exit(f"FAIL: {path}:{number}: cannot read '{line.rstrip()}'")
    if not slacks:
        sys.exit(f"FAIL: {path} lists no endpoint")
    return slacks


def read_names(path):
    try:
        with open(path) as handle:
            return {line.strip() for line in handle if line.strip()}
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--reached", required=True, help="endpoints after the rerouted nets")
    parser.add_argument("--coupled", help="endpoints after held nets whose extraction changed")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="ns")
    args = parser.parse_args()

    before = read_slacks(args.before)
    after = read_slacks(args.after)
    reached = read_names(args.reached)
    coupled = read_names(args.coupled) - reached if args.coupled else set()
    print(f"{len(before)} endpoints before, {len(after)} after, {len(reached)} after the rerouted nets, "
          f"{len(coupled)} more after held nets whose extraction changed")

    failures = []
    # An open output counts as an endpoint with no check, and is gone once
    # the patch connects it
    missing = sorted(name for name in set(before) - set(after) if not all(map(math.isinf, before[name])))
    if missing:
        failures.append(f"{len(missing)} endpoints are gone, such as {missing[0]}")

    # Worst change by check and by class
    classes = {"rerouted": "after the rerouted nets", "coupled": "after held nets by coupling only",
               "other": "elsewhere"}
    worst = {}
    losses = {key: 0 for key in classes}
    for name, values in sorted(after.items()):
        if name not in before:
            continue
        where = "rerouted" if name in reached else "coupled" if name in coupled else "other"
        for check, old, new in zip(("setup", "hold"), before[name], values):
            if math.isinf(old) and math.isinf(new):
                continue
            change = new - old
            key = (check, where)
            if key not in worst or change < worst[key][0]:
                worst[key] = (change, name, old, new)
            if change < -args.tolerance:
                losses[where] += 1
                if where == "other":
                    failures.append(f"{check} at {name} fell from {old:.4f} to {new:.4f} ns outside the patch")

    for (check, where), (change, name, old, new) in sorted(worst.items()):
        print(f"worst {check} change {classes[where]}: {change:+.4f} ns at {name} ({old:.4f} to {new:.4f} ns)")
    for where, count in losses.items():
        print(f"checks that lost more than {args.tolerance} ns {classes[where]}: {count}")
    for check in ("setup", "hold"):
        print(f"worst {check} slack after: {min(v[0 if check == 'setup' else 1] for v in after.values()):.4f} ns")

    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"ENDPOINT CHECK: {len(failures)} failures")
        return 1
    print(f"ENDPOINT CHECK: no endpoint outside the patch lost more than {args.tolerance} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
