#!/usr/bin/env python3
"""Wire parasitics fit from a routed DEF and its SPEF"""

import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_spef(path):
    """Total capacitance (pF, before C_UNIT scaling) and resistance of each net"""
    names, caps, resistance = {}, {}, {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                print(f"SPEF {line.strip()}")
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = names.get(key, key).replace("\\", "")
                caps[net] = float(cap)
                resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = "net"
            elif line.startswith("*END"):
                net = None
            elif net and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    return caps, resistance


def read_def(path):
    """Routed length (um) on each layer and via count of each net"""
    lengths, vias = {}, {}
    in_nets = False
    net = None
    with open(path) as routed:
        for line in routed:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = np.zeros(len(LAYERS))
                vias[net] = 0
                continue
            match = SEGMENT.search(text)
            if not (match and net):
                continue
            layer, rest = match.groups()
            points = POINT.findall(rest)
            if layer in LAYERS and len(points) >= 2:
                (x1, y1), (x2, y2) = points[0], points[1]
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                lengths[net][LAYERS.index(layer)] += (abs(x2 - x1) + abs(y2 - y1)) / 1000
            tokens = re.sub(r"\([^)]*\)", "", rest).split()
            if tokens and tokens[-1].startswith("Via"):
                vias[net] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="the typical corner's SPEF (C_UNIT 1 PF)")
    parser.add_argument("--min-length", type=float, default=20.0)
    args = parser.parse_args()

    caps, resistance = read_spef(args.spef)
    lengths, vias = read_def(args.def_file)
    print(f"read {len(caps)} SPEF nets and {len(lengths)} DEF nets")

    # Match the nets long enough to fit
    rows, cap, res, clock = [], [], [], []
    for net, length in lengths.items():
        if net in caps and length.sum() >= args.min_length:
            rows.append(np.append(length, vias[net]))
            cap.append(caps[net])
            res.append(resistance[net])
            clock.append("clk" in net)
    if len(rows) < 1000:
        print(f"FAIL only {len(rows)} nets matched between the DEF and the SPEF")
        return 1
    rows, cap, res, clock = np.array(rows), np.array(cap), np.array(res), np.array(clock)
    length = rows[:, :len(LAYERS)]
    print(f"fitting {len(rows)} nets ({clock.sum()} clock nets)")

    # Fit capacitance per um and resistance per um and per via
    cap_fit, *_ = np.linalg.lstsq(length, cap, rcond=None)
    res_fit, *_ = np.linalg.lstsq(rows, res, rcond=None)
    share = length.sum(axis=0) / length.sum()
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8s} capacitance {cap_fit[index]:.4e} pF/um  resistance {res_fit[index] * 1e-3:.4e} kohm/um"
              f"  share {share[index]:.3f}")
    print(f"via resistance {res_fit[-1]:.2f} ohm")
    for label, mask in (("signal", ~clock), ("clock", clock)):
        total = length[mask].sum()
        print(f"{label} mean capacitance {cap[mask].sum() / total:.4e} pF/um, "
              f"resistance with vias {res[mask].sum() / total * 1e-3:.4e} kohm/um")
    if np.any(cap_fit <= 0) or np.any(res_fit <= 0):
        print("FAIL a fitted value is not positive")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
