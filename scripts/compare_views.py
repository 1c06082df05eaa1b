#!/usr/bin/env python3
# Hand-off views of two releases

import argparse
import hashlib
import re
import sys
from pathlib import Path

VIEWS = ["nampula_dru.gds", "nampula_dru.lef", "nampula_dru.v",
         "nampula_dru_slow_1p08V_125C.lib", "nampula_dru_typ_1p20V_25C.lib",
         "nampula_dru_fast_1p32V_m40C.lib", "nampula_dru_slow_1p08V_125C.spef",
         "nampula_dru_typ_1p20V_25C.spef", "nampula_dru_fast_1p32V_m40C.spef",
         "nampula_dru.func.sdc", "nampula_dru.scan.sdc"]
NUMBER = re.compile(r"-?\d+\.\d+(?:[eE]-?\d+)?")


def liberty_difference(before, after):
    """Largest difference of the Liberty figures, beyond 0.5 ps, relative and absolute."""
    first = NUMBER.split(before)
    second = NUMBER.split(after)
    if first != second:
        return None
    worst = (0.0, 0.0)
    for old, new in zip(map(float, NUMBER.findall(before)), map(float, NUMBER.findall(after))):
        change = abs(new - old)
        if change > 0.0005:
            worst = max(worst, (change / max(abs(old), 1e-9), change))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    failed = False
    for name in VIEWS:
        paths = [Path(args.before) / name, Path(args.after) / name]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            print(f"FAIL  {name}: {', '.join(missing)} missing")
            failed = True
            continue
        data = [path.read_bytes() for path in paths]
        digest = hashlib.sha256(data[1]).hexdigest()[:16]
        if data[0] == data[1]:
            print(f"same     {name} ({digest})")
            continue
        note = ""
        if name.endswith(".lib"):
            worst = liberty_difference(*(item.decode() for item in data))
            if worst is None:
                note = ", text other than the figures differs"
            else:
                within = "within" if worst[0] <= 0.01 else "beyond"
                note = f", figures {within} 1% (largest {worst[0] * 100:.2f}%, {worst[1] * 1000:.2f} ps or fF)"
        print(f"changed  {name} ({digest}{note})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
