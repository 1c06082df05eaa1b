#!/usr/bin/env python3
# Row bank power from read and write counts

import argparse
import csv
import itertools
import os
import re
import sys
import textwrap

SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
CORNER = "typ_1p20V_25C"
ENABLES = ("A_MEN", "A_WEN", "A_REN")
CLOCK_PIN = "A_CLK"

# Read cycles (A_MEN, A_REN), write cycles (A_MEN, A_WEN) and idle cycles
CYCLES = {
    "read": {"A_MEN": True, "A_WEN": False, "A_REN": True},
    "write": {"A_MEN": True, "A_WEN": True, "A_REN": False},
    "idle": {"A_MEN": False, "A_WEN": False, "A_REN": False},
}

# The activity file gives duties to six digits, so three of them can miss
# an exact sum by a few parts in a million
DUTY_TOLERANCE = 1e-5


class Bad(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Bad(f"{path} is missing or empty")
    return path


# Liberty

GROUP_OPEN = re.compile(r'^(\w+)\s*\(([^()]*)\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*("[^"]*"|[^;"]+?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;?$')


def liberty_lines(path):
    """Yield (line number, statement) with comments removed and continuations joined."""
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    pending = ""
    start = 0
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if pending:
            line = pending + line
        elif not line:
            continue
        else:
            start = number
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        pending = ""
        yield start, line


def read_liberty(path):
    """Return the library as nested groups, failing on any line it cannot read."""
    root = {"kind": "root", "name": "", "attributes": {}, "groups": [], "line": 0}
    stack = [root]
    for number, line in liberty_lines(path):
        for statement in re.split(r"(?<=})\s*(?=\S)", line):
            match = GROUP_OPEN.match(statement)
            if match:
                group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                         "attributes": {}, "groups": [], "line": number}
                stack[-1]["groups"].append(group)
                stack.append(group)
                continue
            if statement == "}":
                if len(stack) == 1:
                    raise Bad(f"{path}:{number}: closing brace outside any group")
                stack.pop()
                continue
            match = SIMPLE.match(statement) or COMPLEX.match(statement)
            if not match:
                raise Bad(f"{path}:{number}: cannot parse {statement!r}")
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip().strip('"')
    if len(stack) != 1:
        raise Bad(f"{path}: ends inside group {stack[-1]['kind']}({stack[-1]['name']})")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise Bad(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def energy_unit(path, library):
    """Joules per unit of internal power, from the load and voltage units."""
    load = re.fullmatch(r"\s*1\s*,\s*(pf|ff)\s*", library["attributes"].get("capacitive_load_unit", "").lower())
    volts = library["attributes"].get("voltage_unit")
    if not load or volts != "1V":
        raise Bad(f"{path}: unexpected units, capacitive_load_unit {library['attributes'].get('capacitive_load_unit')!r}, "
                  f"voltage_unit {volts!r}")
    unit = {"pf": 1e-12, "ff": 1e-15}[load.group(1)]

    # Compare with the unit note in the header, since Liberty has no attribute for it
    note = re.search(r"internal_power\s+unit\s*:\s*\"([0-9.e+-]+)\s*\*\s*J/toggle", open(path).read())
    if not note:
        raise Bad(f"{path}: no internal_power unit note in the header")
    if float(note.group(1)) != unit:
        raise Bad(f"{path}: header gives {note.group(1)} J per toggle, the units give {unit:g}")
    return unit


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
    return [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]


def scalar(group, path):
    values = re.findall(r"[-+0-9.eE]+", group["attributes"].get("values", ""))
    if group["name"] != "scalar" or len(values) != 1:
        raise Bad(f"{path}:{group['line']}: {group['kind']} is not one scalar value")
    return float(values[0])


def power_groups(path, library):
    """Return the cell, its pins, and {pin: [(when, rise J, fall J, line)]}."""
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Bad(f"{path}: expected one cell, found {len(cells)}")
    cell = cells[0]
    unit = energy_unit(path, library)
    pins = {}
    groups = {}

    def visit(pin, names):
        for name in names:
            pins[name] = pin
        for power in (group for group in pin["groups"] if group["kind"] == "internal_power"):
            tables = {group["kind"]: group for group in power["groups"]}
            if set(tables) != {"rise_power", "fall_power"}:
                raise Bad(f"{path}:{power['line']}: internal_power of {pin['name']} holds {sorted(tables)}")
            entry = (power["attributes"].get("when", ""), scalar(tables["rise_power"], path) * unit,
                     scalar(tables["fall_power"], path) * unit, power["line"])
            for name in names:
                groups.setdefault(name, []).append(entry)

    for group in cell["groups"]:
        if group["kind"] == "pin":
            visit(group, expand(group["name"]))
        elif group["kind"] == "bus":
            for pin in (inner for inner in group["groups"] if inner["kind"] == "pin"):
                if pin["groups"]:
                    visit(pin, expand(pin["name"]))
                else:
                    pins.setdefault(pin["name"], pin)
    return cell, pins, groups


# When conditions

WHEN_TOKEN = re.compile(r"\s*(?:(\w+)|([!&|()]))")


def when_pins(when):
    return set(re.findall(r"\w+", when))


def holds(when, state, where):
    """Evaluate a Liberty when condition (!, &, |, parentheses) in one pin state."""
    if not when:
        return True
    tokens = []
    position = 0
    while position < len(when.rstrip()):
        match = WHEN_TOKEN.match(when, position)
        if not match:
            raise Bad(f"{where}: cannot read when condition {when!r}")
        tokens.append(match.group(1) or match.group(2))
        position = match.end()

    def term(index):
        token = tokens[index] if index < len(tokens) else None
        if token == "!":
            value, index = term(index + 1)
            return not value, index
        if token == "(":
            value, index = either(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise Bad(f"{where}: unbalanced when condition {when!r}")
            return value, index + 1
        if token is None or token in "&|)":
            raise Bad(f"{where}: cannot read when condition {when!r}")
        if token not in state:
            raise Bad(f"{where}: when condition {when!r} names {token}, which has no state")
        return state[token], index + 1

    def both(index):
        value, index = term(index)
        while index < len(tokens) and tokens[index] == "&":
            other, index = term(index + 1)
            value = value and other
        return value, index

    def either(index):
        value, index = both(index)
        while index < len(tokens) and tokens[index] == "|":
            other, index = both(index + 1)
            value = value or other
        return value, index

    value, index = either(0)
    if index != len(tokens):
        raise Bad(f"{where}: cannot read when condition {when!r}")
    return value


# Activity and sign-off's power

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    loop = None
    depth = 0
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue

            # Skip the closing loop that applies the activity, and allow nothing after it
            if loop is None and line.startswith("foreach {objects setter}"):
                loop = number
            if loop is not None:
                if number > loop and depth == 0:
                    raise Bad(f"{path}:{number}: cannot parse {line[:80]!r} after the closing loop")
                depth += line.count("{") - line.count("}")
                continue

            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Bad(f"{path}:{number}: cannot parse {line[:80]!r}")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Bad(f"{path}:{number}: cannot parse {line[:80]!r}")
            if rate < 0 or not 0 <= duty <= 1:
                raise Bad(f"{path}:{number}: rate {rate} or duty {duty} out of range")
            activity[match.group(1).replace("\\[", "[").replace("\\]", "]")] = (rate, duty)
    if depth != 0:
        raise Bad(f"{path}: the closing loop from line {loop} is not closed")
    return activity


def read_instances(path, cell_name):
    """Return {bank: figures} and the block's total power in W."""
    banks = {}
    block = 0.0
    with open(need(path)) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != columns:
            raise Bad(f"{path}: header {header} is not {columns}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(columns):
                raise Bad(f"{path}:{number}: cannot parse {row}")
            try:
                figures = [float(value) for value in row[2:]]
            except ValueError:
                raise Bad(f"{path}:{number}: cannot parse {row}")
            block += figures[3]
            if row[1] == cell_name:
                banks[row[0].replace("/", ".")] = dict(zip(columns[2:], figures))
    if not banks:
        raise Bad(f"{path}: no instance of {cell_name}")
    return banks, block


# Estimate

def bank_estimate(bank, activity, pins, groups, where):
    own = {}
    prefix = bank + "."
    for name, figures in activity.items():
        if name.startswith(prefix):
            pin = name[len(prefix):]
            if pin not in pins:
                raise Bad(f"{where}: activity names pin {pin} of {bank}, which the Liberty cell does not have")
            own[pin] = figures
    missing = sorted(set(pins) - set(own))
    if missing:
        raise Bad(f"{where}: no activity for {bank} pins {', '.join(missing[:6])}")

    # Derive the cycle counts from the clock rate and the enable duties
    clock_rate, clock_duty = own[CLOCK_PIN]
    if abs(clock_duty - 0.5) > 0.01:
        raise Bad(f"{where}: {bank} {CLOCK_PIN} duty {clock_duty} is not a free-running clock")
    cycles = clock_rate / 2
    duty = {pin: own[pin][1] for pin in ENABLES}
    gap = duty["A_MEN"] - duty["A_REN"] - duty["A_WEN"]
    if abs(gap) > DUTY_TOLERANCE:
        raise Bad(f"{where}: {bank} A_MEN duty {duty['A_MEN']:.6f} differs from A_REN plus A_WEN "
                  f"({duty['A_REN'] + duty['A_WEN']:.6f}), so the enables do not give read and write counts")
    shares = {"read": duty["A_REN"], "write": duty["A_WEN"], "idle": 1 - duty["A_MEN"]}

    # Clock edges: one group of the clock pin must apply in each kind of cycle
    clock_power = {}
    for kind, state in CYCLES.items():
        matching = [group for group in groups[CLOCK_PIN] if holds(group[0], state, f"{where}:{group[3]}")]
        if len(matching) != 1:
            raise Bad(f"{where}: {len(matching)} {CLOCK_PIN} power groups apply in a {kind} cycle")
        _, rise, fall, _ = matching[0]
        clock_power[kind] = cycles * shares[kind] * (rise + fall)

    # Pin toggles, shared among the kinds of cycle by the enable duties
    toggle_power = 0.0
    for pin, (rate, _) in own.items():
        if pin == CLOCK_PIN or rate == 0:
            continue
        for when, rise, fall, line in groups.get(pin, []):
            if when_pins(when) - set(ENABLES):
                raise Bad(f"{where}:{line}: {pin} toggles under when {when!r}, which is not an enable state")
            share = sum(shares[kind] for kind, state in CYCLES.items() if holds(when, state, f"{where}:{line}"))
            toggle_power += rate / 2 * (rise + fall) * share

    # The same energies with each group weighted as if the three enables
    # were independent signals: the chance of a state is the product of each
    # enable's duty (or one minus it). All eight states are weighted, so one
    # clock group must apply in each.
    states = []
    for values in itertools.product((False, True), repeat=len(ENABLES)):
        state = dict(zip(ENABLES, values))
        chance = 1.0
        for pin in ENABLES:
            chance *= duty[pin] if state[pin] else 1 - duty[pin]
        states.append((state, chance))
    independent = 0.0
    for state, chance in states:
        matching = [group for group in groups[CLOCK_PIN] if holds(group[0], state, f"{where}:{group[3]}")]
        if len(matching) != 1:
            raise Bad(f"{where}: {len(matching)} {CLOCK_PIN} power groups apply in enable state {state}")
        _, rise, fall, _ = matching[0]
        independent += cycles * chance * (rise + fall)
    for pin, (rate, _) in own.items():
        if pin == CLOCK_PIN or rate == 0:
            continue
        for when, rise, fall, line in groups.get(pin, []):
            share = sum(chance for state, chance in states if holds(when, state, f"{where}:{line}"))
            independent += rate / 2 * (rise + fall) * share

    return {
        "reads": cycles * shares["read"],
        "writes": cycles * shares["write"],
        "idle": cycles * shares["idle"],
        "clock_hz": cycles,
        "clock_power": clock_power,
        "toggle_power": toggle_power,
        "independent": independent,
        "duty": duty,
    }


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Estimate the row banks' power from their read and write counts")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/ihp-sg13g2/lib", f"{SRAM}_{CORNER}.lib"))
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl")
    parser.add_argument("--instances", required=True, help="sign-off's per-instance power, instances.tsv")
    parser.add_argument("--run", required=True, help="run label, such as r19")
    parser.add_argument("--out", help="RST table to write")
    parser.add_argument("--limit-mw", type=float, help="fail when the block's total with the estimate is above this")
    args = parser.parse_args()

    try:
        print(f"Reading {args.liberty}", flush=True)
        library = read_liberty(args.liberty)
        cell, pins, groups = power_groups(args.liberty, library)
        leakage_unit = {"1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}.get(library["attributes"].get("leakage_power_unit"))
        if leakage_unit is None or "cell_leakage_power" not in cell["attributes"]:
            raise Bad(f"{args.liberty}: no leakage unit or cell_leakage_power")
        leakage = float(cell["attributes"]["cell_leakage_power"]) * leakage_unit
        print(f"Cell {cell['name']}: {len(pins)} pins, "
              f"{sum(len(entries) for entries in groups.values())} internal_power groups", flush=True)
        for pin in ENABLES + (CLOCK_PIN, "A_ADDR[0]", "A_DIN[0]"):
            for when, rise, fall, line in groups.get(pin, []):
                print(f"  {pin:10} when {when or '(always)':30} rise {rise * 1e12:8.4f} pJ  "
                      f"fall {fall * 1e12:8.4f} pJ  (line {line})", flush=True)

        # Show the group that applies to a clock edge with every enable low
        idle = [group for group in groups[CLOCK_PIN] if holds(group[0], CYCLES["idle"], args.liberty)]
        if len(idle) != 1:
            raise Bad(f"{args.liberty}: {len(idle)} {CLOCK_PIN} groups apply with every enable low")
        print(f"Idle clock edge: {CLOCK_PIN} group when {idle[0][0]!r} (line {idle[0][3]}), "
              f"rise {idle[0][1] * 1e12:g} pJ, fall {idle[0][2] * 1e12:g} pJ", flush=True)

        print(f"Reading {args.activity}", flush=True)
        activity = read_activity(args.activity)
        print(f"  {len(activity)} pins", flush=True)
        print(f"Reading {args.instances}", flush=True)
        signoff, block = read_instances(args.instances, cell["name"])
        print(f"  {len(signoff)} instances of {cell['name']}", flush=True)

        results = {}
        for bank in sorted(signoff):
            estimate = bank_estimate(bank, activity, pins, groups, args.activity)
            estimate["total"] = sum(estimate["clock_power"].values()) + estimate["toggle_power"] + leakage
            estimate["independent"] += leakage
            results[bank] = estimate
            print(f"{bank}: clock {estimate['clock_hz'] / 1e6:.2f} MHz, reads {estimate['reads'] / 1e6:.3f} M/s, "
                  f"writes {estimate['writes'] / 1e6:.3f} M/s, estimate {estimate['total'] * 1e3:.4f} mW "
                  f"(reads {estimate['clock_power']['read'] * 1e3:.4f}, writes {estimate['clock_power']['write'] * 1e3:.4f}, "
                  f"idle edges {estimate['clock_power']['idle'] * 1e3:.4f}, pin toggles {estimate['toggle_power'] * 1e3:.4f}, "
                  f"leakage {leakage * 1e3:.6f}), "
                  f"enables as if independent {estimate['independent'] * 1e3:.4f} mW, "
                  f"sign-off {signoff[bank]['total_w'] * 1e3:.4f} mW "
                  f"(internal {signoff[bank]['internal_w'] * 1e3:.4f})", flush=True)
    except (Bad, OSError, KeyError) as error:
        print(f"FAIL  {error}", flush=True)
        sys.exit(1)

    rows = []
    for bank, estimate in results.items():
        figure = signoff[bank]["total_w"]
        rows.append([f"``{bank}``", f"{estimate['reads'] / 1e6:.2f}", f"{estimate['writes'] / 1e6:.2f}",
                     f"{estimate['total'] * 1e3:.3f}", f"{estimate['independent'] * 1e3:.3f}", f"{figure * 1e3:.3f}",
                     f"{(estimate['total'] - figure) * 1e3:+.3f} ({(estimate['total'] / figure - 1) * 100:+.0f}%)"])
    estimate_sum = sum(estimate["total"] for estimate in results.values())
    independent_sum = sum(estimate["independent"] for estimate in results.values())
    signoff_sum = sum(signoff[bank]["total_w"] for bank in results)
    rows.append(["total", f"{sum(e['reads'] for e in results.values()) / 1e6:.2f}",
                 f"{sum(e['writes'] for e in results.values()) / 1e6:.2f}", f"{estimate_sum * 1e3:.2f}",
                 f"{independent_sum * 1e3:.2f}", f"{signoff_sum * 1e3:.2f}",
                 f"{(estimate_sum - signoff_sum) * 1e3:+.2f} ({(estimate_sum / signoff_sum - 1) * 100:+.0f}%)"])
    switching_sum = sum(signoff[bank]["switching_w"] for bank in results)
    own_sum = signoff_sum - switching_sum
    adjusted = block - own_sum + estimate_sum
    print(f"Total: estimate {estimate_sum * 1e3:.3f} mW, enables as if independent {independent_sum * 1e3:.3f} mW, "
          f"sign-off {signoff_sum * 1e3:.3f} mW (switching on the output nets {switching_sum * 1e3:.3f})", flush=True)
    print(f"Block: sign-off {block * 1e3:.3f} mW, with the estimate in place of sign-off's bank figures "
          f"{adjusted * 1e3:.3f} mW", flush=True)

    text = (f".. Generated by scripts/bank_power.py from the {CORNER} Liberty of {cell['name']} and sign-off's\n"
            f"   activity and per-instance power; do not edit\n\n"
            f"Run {args.run}, typical corner ({CORNER}). Reads and writes are counted per second at\n"
            f"{next(iter(results.values()))['clock_hz'] / 1e6:.2f} MHz, and power is in mW.\n\n"
            + table(["Bank", "Reads (M/s)", "Writes (M/s)", "Estimate", "Independent", "Sign-off", "Difference"], rows)
            + "\n\n"
            + textwrap.fill(f"The estimate weights each energy by the cycles that read, write or idle. The "
                            f"independent column weights the same energies as if the three enables were independent "
                            f"signals, each state by the product of the enables' duties. Both hold the macros' own "
                            f"power (internal and leakage); sign-off's figure also holds {switching_sum * 1e3:.3f} mW "
                            f"of switching on the banks' output nets.", width=78) + "\n\n"
            + textwrap.fill(f"Block: sign-off's total {block * 1e3:.2f} mW; with the estimate in place of sign-off's "
                            f"own power of the banks ({own_sum * 1e3:.2f} mW), {adjusted * 1e3:.2f} mW.", width=78)
            + "\n")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"Wrote {args.out}", flush=True)
    else:
        print(text, end="")
    if args.limit_mw is not None:
        if adjusted * 1e3 > args.limit_mw:
            print(f"FAIL  block {adjusted * 1e3:.3f} mW with the banks counted by their cycles, above {args.limit_mw} mW")
            return 1
        print(f"PASS  block {adjusted * 1e3:.3f} mW with the banks counted by their cycles, at most {args.limit_mw} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
