#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import re
import struct
import sys

DESIGN = "nampula_dru"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "scan"]
CLOCK = "clk_core"
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal1"
CORNER_NAME = re.compile(r"^[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C$")

failures = []


class Unparsed(Exception):
    pass


def item(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text, flush=True)
    if not ok:
        failures.append(text)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unparsed(f"{path} is missing or empty")
    return path


def corner_conditions(corner):
    match = CORNER_NAME.match(corner)
    if not match:
        raise Unparsed(f"corner name {corner} gives no voltage and temperature")
    volts = float(f"{match.group(1)}.{match.group(2)}")
    celsius = float(match.group(4)) * (-1 if match.group(3) else 1)
    return volts, celsius


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    text = open(need(path)).read()
    position = 0
    line = 1
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def liberty_group(tokens, index, path, nested=True):
    """Read statements up to the closing brace, returning (group body, next index)."""
    body = {"attributes": {}, "groups": []}
    while index < len(tokens):
        name, line = tokens[index]
        if name == "}":
            return body, index + 1
        if index + 1 >= len(tokens):
            break
        mark = tokens[index + 1][0]
        if mark == ":":
            end = index + 2
            while end < len(tokens) and tokens[end][0] != ";":
                if tokens[end][0] in "{}":
                    raise Unparsed(f"{path}:{line}: attribute {name} has no closing semicolon")
                end += 1
            body["attributes"][name] = " ".join(token.strip('"') for token, _ in tokens[index + 2:end])
            index = end + 1
        elif mark == "(":
            end = index + 2
            while end < len(tokens) and tokens[end][0] != ")":
                end += 1
            arguments = [token.strip('"') for token, _ in tokens[index + 2:end] if token != ","]
            following = tokens[end + 1][0] if end + 1 < len(tokens) else ""
            if following == "{":
                child, index = liberty_group(tokens, end + 2, path)
                child.update(kind=name, arguments=arguments, line=line)
                body["groups"].append(child)
            elif following == ";":
                body["attributes"].setdefault(name, arguments)
                index = end + 2
            else:
                body["attributes"].setdefault(name, arguments)
                index = end + 1
        else:
            raise Unparsed(f"{path}:{line}: cannot read statement at {name!r}")
    if nested:
        raise Unparsed(f"{path}: ends inside a group")
    return body, index


def read_liberty(path):
    tokens = liberty_tokens(path)
    if len(tokens) < 4 or tokens[0][0] != "library" or tokens[1][0] != "(":
        raise Unparsed(f"{path}: no library group")
    top, index = liberty_group(tokens, 0, path, nested=False)
    if index != len(tokens) or len(top["groups"]) != 1:
        raise Unparsed(f"{path}: text after the library group")
    return top["groups"][0]


def liberty_pins(library, path):
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1 or cells[0]["arguments"] != [DESIGN]:
        raise Unparsed(f"{path}: expected the one cell {DESIGN}")
    cell = cells[0]
    types = {group["arguments"][0]: group for group in library["groups"] if group["kind"] == "type"}
    pins = {}
    supplies = {}
    for group in cell["groups"]:
        if group["kind"] == "pg_pin":
            supplies[group["arguments"][0]] = group["attributes"].get("pg_type")
        elif group["kind"] == "pin":
            pins[group["arguments"][0]] = group
        elif group["kind"] == "bus":
            name = group["arguments"][0]
            inner = [pin for pin in group["groups"] if pin["kind"] == "pin"]
            for pin in inner:
                pin["attributes"].setdefault("direction", group["attributes"].get("direction"))
                pins[pin["arguments"][0]] = pin
            if not inner:
                kind = types.get(group["attributes"].get("bus_type"))
                if kind is None:
                    raise Unparsed(f"{path}:{group['line']}: bus {name} has no type")
                low, high = sorted(int(kind["attributes"][key]) for key in ("bit_from", "bit_to"))
                for bit in range(low, high + 1):
                    pins[f"{name}[{bit}]"] = {"attributes": dict(group["attributes"]), "groups": []}
    return cell, pins, supplies


def clock_to_output(pins, path):
    """Largest rising_edge delay of each output, from the cell_rise and cell_fall tables."""
    delays = {}
    for name, pin in pins.items():
        for timing in pin["groups"]:
            if timing["kind"] != "timing" or timing["attributes"].get("related_pin") != CLOCK:
                continue
            if timing["attributes"].get("timing_type") != "rising_edge":
                continue
            for table in timing["groups"]:
                if table["kind"] not in ("cell_rise", "cell_fall"):
                    continue
                values = table["attributes"].get("values")
                if not values:
                    raise Unparsed(f"{path}:{table['line']}: {name} {table['kind']} has no values")
                numbers = [float(number) for text in values for number in text.split(",")]
                delays[name] = max(delays.get(name, 0.0), *numbers)
    return delays


# LEF

def read_lef(path):
    macro = None
    state = ["top"]
    pin = None
    layer = None
    for number, raw in enumerate(open(need(path)), 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        where = f"{path}:{number}"
        context = state[-1]
        if keyword == "END":
            if len(state) == 1:
                if words[1:] == ["LIBRARY"]:
                    continue
                raise Unparsed(f"{where}: END without a block")
            state.pop()
            continue
        if context == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if keyword == "UNITS":
                state.append("units")
                continue
            if keyword == "MACRO" and len(words) == 2 and macro is None:
                macro = {"name": words[1], "pins": {}, "size": None, "class": None}
                state.append("macro")
                continue
        elif context == "units":
            if keyword == "DATABASE":
                continue
        elif context == "macro":
            if keyword in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            if keyword == "CLASS":
                macro["class"] = words[1]
                continue
            if keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                state.append("pin")
                continue
            if keyword == "OBS":
                state.append("obs")
                continue
        elif context == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
                continue
            if keyword == "USE":
                pin["use"] = words[1]
                continue
            if keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                continue
            if keyword == "PORT":
                state.append("port")
                layer = None
                continue
        elif context in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
                continue
            if keyword == "RECT" and len(words) == 6 and layer:
                if context == "port":
                    pin["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
                continue
            if keyword in ("POLYGON", "VIA", "CLASS"):
                continue
        raise Unparsed(f"{where}: cannot read {raw.strip()!r}")
    if macro is None or macro["size"] is None:
        raise Unparsed(f"{path}: no MACRO with a SIZE")
    if len(state) != 1:
        raise Unparsed(f"{path}: ends inside a block")
    return macro


def read_def_die(path):
    units = None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if units is None or len(numbers) != 4:
                    raise Unparsed(f"{path}:{number}: cannot read the die area")
                x0, y0, x1, y1 = (value / units for value in numbers)
                return (x1 - x0, y1 - y0)
            if words[:1] == ["COMPONENTS"]:
                break
    raise Unparsed(f"{path}: no DIEAREA ahead of COMPONENTS")


# Netlist

def read_ports(path):
    text = open(need(path)).read()
    header = re.search(r"\bmodule\s+" + DESIGN + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise Unparsed(f"{path}: no module {DESIGN}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise Unparsed(f"{path}: module {DESIGN} has no endmodule")
    listed = [name.strip().lstrip("\\") for name in header.group(1).split(",")]
    declared = {}
    for statement in text[header.end():end].split(";"):
        statement = statement.strip()
        if not re.match(r"(input|output|inout)\b", statement):
            continue
        match = re.fullmatch(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*([\\\w\s,$]+)", statement)
        if not match:
            raise Unparsed(f"{path}: cannot read declaration {statement!r}")
        for name in match.group(4).split(","):
            declared[name.strip().lstrip("\\")] = (match.group(1), match.group(2), match.group(3))
    if set(listed) != set(declared):
        raise Unparsed(f"{path}: ports listed and declared differ: {sorted(set(listed) ^ set(declared))}")
    bits = {}
    for name, (direction, high, low) in declared.items():
        if high is None:
            bits[name] = direction
        else:
            low, high = sorted((int(low), int(high)))
            for bit in range(low, high + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


# SPEF, SDC and GDS

def spef_header(path):
    """The design name and the date of a SPEF header."""
    design = date = None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*DATE"):
                match = re.fullmatch(r'\*DATE\s+"([^"]*)"\s*', line)
                if not match:
                    raise Unparsed(f"{path}:{number}: cannot parse {line.strip()!r}")
                date = match.group(1)
            if number > 50:
                break
    if design is None or date is None:
        raise Unparsed(f"{path}: no *DESIGN or no *DATE in the header")
    return design, date


def sdc_ports(path):
    text = open(need(path)).read()
    clocks = re.findall(r"^create_clock .*-name (\S+) .*\[get_ports \{(\S+)\}\]", text, re.M)
    if not clocks:
        raise Unparsed(f"{path}: no create_clock on a port")
    names = set()
    for group in re.findall(r"\[get_ports \{([^}]*)\}\]", text):
        names.update(group.split())
    return clocks, names


def gds_structures(path):
    """Structure names, and the dates of the library and structure headers."""
    names = set()
    dates = set()
    with open(need(path), "rb") as handle:
        data = handle.read()
    if data[:4] != b"\x00\x06\x00\x02":
        raise Unparsed(f"{path}: no GDSII header record")
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            raise Unparsed(f"{path}: bad record length at byte {position}")
        if kind == 0x06:
            names.add(data[position + 4:position + length].rstrip(b"\x00").decode())
        if kind in (0x01, 0x05):
            if length != 28:
                raise Unparsed(f"{path}: date record of {length} bytes at byte {position}")
            dates.add(struct.unpack(">12H", data[position + 4:position + 28]))
        if kind == 0x04:
            return names, dates
        position += length
    raise Unparsed(f"{path}: no ENDLIB record")


def check(directory, def_path):
    lef_path = os.path.join(directory, f"{DESIGN}.lef")
    macro = read_lef(lef_path)
    item(macro["name"] == DESIGN and macro["class"] == "BLOCK", f"LEF macro {macro['name']} of class {macro['class']}")

    # Compare the abstract with the database
    die = read_def_die(def_path)
    width, height = macro["size"]
    item(abs(width - die[0]) < 1e-3 and abs(height - die[1]) < 1e-3,
         f"LEF size {width} x {height} um, die {die[0]} x {die[1]} um")

    # Check the pin layers
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    supply = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    other = sorted(set(macro["pins"]) - set(signal) - set(supply))
    item(not other, f"LEF pins of other use: {other or 'none'}")
    off_layer = sorted(name for name, pin in signal.items()
                       if not pin["shapes"] or any(layer not in SIGNAL_LAYERS for layer, _ in pin["shapes"]))
    item(not off_layer, f"{len(signal)} signal pins on Metal2 to Metal5, {len(off_layer)} elsewhere {off_layer[:5]}")
    inside = sorted(name for name, pin in signal.items()
                    if not any(x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height for _, (x0, y0, x1, y1) in pin["shapes"]))
    item(not inside, f"signal pins on the die edge, {len(inside)} inside {inside[:5]}")
    uses = sorted(pin["use"] for pin in supply.values())
    item(uses == ["GROUND", "POWER"] and all(pin["shapes"] and all(layer == SUPPLY_LAYER for layer, _ in pin["shapes"])
                                            for pin in supply.values()),
         f"supply pins {sorted(supply)} on {SUPPLY_LAYER}")
    lef_directions = {name: pin["direction"] for name, pin in signal.items()}

    # Compare the netlist's ports
    ports = read_ports(os.path.join(directory, f"{DESIGN}.v"))
    item(set(ports) == set(lef_directions),
         f"netlist ports equal LEF signal pins ({len(ports)}/{len(lef_directions)}), differing {sorted(set(ports) ^ set(lef_directions))[:8]}")
    wrong = sorted(name for name in ports if name in lef_directions and ports[name] != lef_directions[name])
    item(not wrong, f"netlist and LEF directions agree, differing {wrong[:8]}")

    # Compare each Liberty view
    delays = {}
    for corner in CORNERS:
        path = os.path.join(directory, f"{DESIGN}_{corner}.lib")
        library = read_liberty(path)
        cell, pins, supplies = liberty_pins(library, path)
        item(library["arguments"] == [f"{DESIGN}_{corner}"], f"{corner}: library name {library['arguments']}")
        item(set(pins) == set(lef_directions),
             f"{corner}: Liberty pins equal LEF signal pins ({len(pins)}/{len(lef_directions)}), differing {sorted(set(pins) ^ set(lef_directions))[:8]}")
        wrong = sorted(name for name in pins if name in lef_directions and pins[name]["attributes"].get("direction") != lef_directions[name])
        item(not wrong, f"{corner}: Liberty and LEF directions agree, differing {wrong[:8]}")
        lef_supplies = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}[pin["use"]] for name, pin in supply.items()}
        item(supplies == lef_supplies, f"{corner}: Liberty pg_pins {supplies}, LEF supply pins {sorted(lef_supplies)}")
        area = float(cell["attributes"].get("area", "nan"))
        item(abs(area - width * height) < 0.01, f"{corner}: area {area} um2, LEF {width * height:.4f} um2")

        # Check the operating conditions
        volts, celsius = corner_conditions(corner)
        conditions = [group for group in library["groups"] if group["kind"] == "operating_conditions"]
        attributes = library["attributes"]
        found = [(group["arguments"], float(group["attributes"].get("voltage", "nan")),
                  float(group["attributes"].get("temperature", "nan"))) for group in conditions]
        item(found == [([corner], volts, celsius)]
             and attributes.get("default_operating_conditions") == corner
             and float(attributes.get("nom_voltage", "nan")) == volts
             and float(attributes.get("nom_temperature", "nan")) == celsius,
             f"{corner}: operating conditions {found}, default {attributes.get('default_operating_conditions')}, "
             f"nominal {attributes.get('nom_voltage')} V {attributes.get('nom_temperature')} C")
        delays[corner] = clock_to_output(pins, path)
        item(len(delays[corner]) > 0, f"{corner}: {len(delays[corner])} outputs with a clock-to-output arc")

    # Order the clock-to-output delays
    slow, typical, fast = (delays[corner] for corner in CORNERS)
    common = sorted(set(slow) & set(typical) & set(fast))
    item(bool(common) and len(common) == len(slow) == len(typical) == len(fast),
         f"clock-to-output arcs on the same {len(common)} outputs at every corner")
    unordered = [name for name in common if not fast[name] < typical[name] < slow[name]]
    if common:
        worst = max(common, key=lambda name: slow[name])
        item(not unordered, f"clock-to-output fast < typical < slow on {len(common) - len(unordered)} of {len(common)} outputs, "
             f"largest {worst}: {fast[worst]:.3f} / {typical[worst]:.3f} / {slow[worst]:.3f} ns, out of order {unordered[:5]}")

    # Check the parasitics and constraints name this design's ports
    for corner in CORNERS:
        design, date = spef_header(os.path.join(directory, f"{DESIGN}_{corner}.spef"))
        item(design == DESIGN, f"{corner}: SPEF design {design}")
        # An empty date, so that a rebuild reproduces the checksum
        item(date == "", f"{corner}: SPEF header date empty, {date!r}")
    for mode in MODES:
        clocks, names = sdc_ports(os.path.join(directory, f"{DESIGN}.{mode}.sdc"))
        unknown = sorted(names - set(lef_directions))
        item(clocks == [(CLOCK, CLOCK)] and not unknown,
             f"{mode}: SDC clocks {clocks}, {len(names)} ports named, not in the LEF {unknown[:5]}")

    # Check the layout holds the block
    structures, dates = gds_structures(os.path.join(directory, f"{DESIGN}.gds"))
    item(DESIGN in structures, f"GDS has {len(structures)} structures, {DESIGN} among them: {DESIGN in structures}")

    # Require zero header dates, so that a rebuild reproduces the checksum
    stamped = sorted(date for date in dates if any(date))
    item(bool(dates) and not stamped,
         f"GDS header dates all zero, {len(stamped)} other dates {['%04d-%02d-%02d %02d:%02d:%02d' % date[:6] for date in stamped[:3]]}")


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views agree")
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database")
    args = parser.parse_args()
    try:
        check(args.dir, args.def_path)
    except (Unparsed, OSError, ValueError, KeyError, IndexError) as error:
        item(False, f"cannot check: {error}")
    if failures:
        print(f"check_handoff: {len(failures)} failed", flush=True)
        sys.exit(1)
    print("check_handoff: all passed", flush=True)


if __name__ == "__main__":
    main()
