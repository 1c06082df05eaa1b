#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
SCAN_FLOP = "sg13g2_sdfrbp_1"
CHAINS = 8
ASPECT = (1.49, 1.51)
UTILIZATION = (52.0, 54.0)
HALO_UM = 20.0
# The write bus runs down the column channel. At 60 um the router sent write
# bus bits round the east end of the array, so the channel is held to its
# planned width, within the one site that macro placement snaps by.
COLUMN_CHANNEL_UM = 120.0
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENT = {0: "R0", 1: "MX"}
SIDES = [
    ("s_depth_", "north"),
    ("m_isp_", "east"),
    ("color_", "east"),
    ("clk_core", "south"),
    ("rst_n", "south"),
    ("scan_en", "south"),
    ("test_mode", "south"),
    ("scan_in", "south"),
    ("scan_out", "south"),
]
FLOP = re.compile(r"^sg13g2_s?df")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
LANE_BANK = re.compile(r"g_lane\\?\[(\d+)\\?\]\.u_lane.*u_bank(\d)\.u_macro$")
SPARE = re.compile(r"^spare_(g\d+)_([a-z0-9]+)_\d+$")
# About 1% of the routed block's cells, read at placement: the tree and the
# hold repair add about 11% more cells after it (29,054 placed, 32,244
# routed in run r19), so 0.8 to 1.2% of the routed count is 0.9 to 1.35% here.
# A final database reads lower against the same bar, 1.11% in release 1.1.
SPARE_SHARE = (0.9, 1.35)
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
# The tree, the repair buffers and the spares raise the floorplan's 52.23%
# to 62.79% in release 1.1's routed block, and a metal-only change adds no
# cell, so its final database must stay near that figure
FINAL_UTILIZATION = (62.0, 64.0)
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_ANTENNACELL")

failures = []


def item(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text, flush=True)
    if not ok:
        failures.append(text)


def read_config(paths):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line.split("#", 1)[0])
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        raise SystemExit(f"FAIL  no block in {path}")
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_buffer(inst):
    return bool(BUFFER.match(inst.getMaster().getName()))


def sinks(net, seen=None):
    """Input pins and ports that a net reaches, through buffers."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return [], []
    seen.add(net.getName())
    pins, ports = [], [b for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    more_pins, more_ports = sinks(out.getNet(), seen)
                    pins += more_pins
                    ports += more_ports
        else:
            pins.append(iterm)
    return pins, ports


def source_port(net, depth=0):
    """The input port that drives a net, through buffers, or None."""
    if net is None or depth > 50:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and is_buffer(iterm.getInst()):
            for pin in iterm.getInst().getITerms():
                if pin.isInputSignal():
                    return source_port(pin.getNet(), depth + 1)
    return None


def check_config(settings):
    print("-- flow settings", flush=True)
    for key in ("MAX_ROUTING_LAYER", "MACRO_PLACE_HALO", "DIE_AREA", "CORE_AREA"):
        if key not in settings:
            raise SystemExit(f"FAIL  flow setting {key} not found")
    layer = settings["MAX_ROUTING_LAYER"]
    item(layer == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER is {layer}, planned {TOP_SIGNAL_LAYER}")
    halo = [float(v) for v in settings["MACRO_PLACE_HALO"].split()]
    item(halo == [HALO_UM, HALO_UM], f"MACRO_PLACE_HALO is {settings['MACRO_PLACE_HALO']}, planned {HALO_UM:g} {HALO_UM:g}")


def is_physical_only(inst):
    return inst.getMaster().getType() in PHYSICAL_ONLY


def check_outline(floorplan, final=False):
    print("-- outline", flush=True)
    die = floorplan.getDieArea()
    core = floorplan.getCoreArea()
    width, height = um(floorplan, die.dx()), um(floorplan, die.dy())
    aspect = width / height
    item(ASPECT[0] <= aspect <= ASPECT[1],
         f"die {width:.2f} x {height:.2f} um, aspect {aspect:.4f} within {ASPECT[0]}..{ASPECT[1]}")

    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in floorplan.getInsts() if not is_physical_only(inst))
    core_area = core.dx() * core.dy()
    utilization = 100.0 * area / core_area
    if final:
        item(FINAL_UTILIZATION[0] <= utilization <= FINAL_UTILIZATION[1],
             f"utilization in the final database {utilization:.2f}% within "
             f"{FINAL_UTILIZATION[0]:g}..{FINAL_UTILIZATION[1]:g}% "
             f"({area / 1e6:.0f} of {core_area / 1e6:.0f} um2, filler and antenna cells left out)")
        return
    item(UTILIZATION[0] <= utilization <= UTILIZATION[1],
         f"utilization at the floorplan {utilization:.2f}% within {UTILIZATION[0]:g}..{UTILIZATION[1]:g}% "
         f"({area / 1e6:.0f} of {core_area / 1e6:.0f} um2)")


def check_macros(block):
    print("-- macros", flush=True)
    banks = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = LANE_BANK.search(inst.getName())
        if inst.getMaster().getName() != SRAM or not match:
            item(False, f"macro {inst.getName()} ({inst.getMaster().getName()}) is no lane bank")
            continue
        banks[(int(match.group(1)), int(match.group(2)))] = inst
    item(len(banks) == 8 and sorted(banks) == [(l, b) for l in range(4) for b in range(2)],
         f"eight lane banks, lanes 0..3 with banks 0 and 1 ({len(banks)} found)")

    for (lane, bank), inst in sorted(banks.items()):
        orient = inst.getOrient()
        item(orient == ORIENT[bank], f"lane {lane} bank {bank} is {orient}, planned {ORIENT[bank]}")
        item(inst.getPlacementStatus() in ("FIRM", "LOCKED"),
             f"lane {lane} bank {bank} is {inst.getPlacementStatus()}, planned FIRM")

    for lane in range(4):
        if (lane, 0) not in banks or (lane, 1) not in banks:
            continue
        upper, lower = banks[(lane, 0)].getBBox(), banks[(lane, 1)].getBBox()
        item(upper.yMin() > lower.yMax() and upper.xMin() == lower.xMin(),
             f"lane {lane}: bank 0 stands above bank 1, in one column, "
             f"channel {um(block, upper.yMin() - lower.yMax()):.2f} um")

    boxes = {key: inst.getBBox() for key, inst in banks.items()}
    if len(boxes) == 8:
        west = max(boxes[(lane, bank)].xMax() for lane in (0, 2) for bank in (0, 1))
        east = min(boxes[(lane, bank)].xMin() for lane in (1, 3) for bank in (0, 1))
        planned = int(round(COLUMN_CHANNEL_UM * block.getDbUnitsPerMicron()))
        site = block.getRows()[0].getSite().getWidth()
        item(planned - site <= east - west <= planned + site,
             f"channel between lane columns {um(block, east - west):.2f} um, "
             f"{COLUMN_CHANNEL_UM:g} um within one site "
             f"({um(block, planned - site):.2f}..{um(block, planned + site):.2f})")
        lower_top = max(boxes[(lane, bank)].yMax() for lane in (2, 3) for bank in (0, 1))
        upper_bottom = min(boxes[(lane, bank)].yMin() for lane in (0, 1) for bank in (0, 1))
        item(upper_bottom > lower_top, "lanes 0 and 1 stand above lanes 2 and 3")

    # Keep-outs: no standard cell within the halo of a macro
    halo = int(HALO_UM * block.getDbUnitsPerMicron())
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for key, macro in boxes.items():
            if (box.xMax() > macro.xMin() - halo and box.xMin() < macro.xMax() + halo
                    and box.yMax() > macro.yMin() - halo and box.yMin() < macro.yMax() + halo):
                intruders.append(f"{inst.getName()} near lane {key[0]} bank {key[1]}")
                break
    for name in intruders[:5]:
        print(f"      {name}")
    item(not intruders, f"no cell within {HALO_UM:g} um of a macro ({len(intruders)} found)")


def pin_side(block, bterm):
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMax() >= die.yMax():
                return "north", box
            if box.yMin() <= die.yMin():
                return "south", box
            if box.xMax() >= die.xMax():
                return "east", box
            if box.xMin() <= die.xMin():
                return "west", box
            return "inside", box
    return "unplaced", None


def check_pins(block):
    print("-- pins", flush=True)
    misplaced = []
    layers = set()
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        planned = next((side for prefix, side in SIDES if name.startswith(prefix)), None)
        side, box = pin_side(block, bterm)
        count += 1
        if box is not None:
            layers.add(box.getTechLayer().getName())
        if planned is None or side != planned:
            misplaced.append(f"{name} on {side}, planned {planned}")
    for text in misplaced[:10]:
        print(f"      {text}")
    item(count > 0 and not misplaced, f"{count} signal pins on their planned sides ({len(misplaced)} not)")
    item(layers <= set(SIGNAL_LAYERS), f"signal pins on {', '.join(sorted(layers))}")


def box_layer(box):
    """A wire's layer, or a via's upper layer."""
    if not box.isVia():
        return box.getTechLayer().getName()
    via = box.getTechVia() or box.getBlockVia()
    return via.getTopLayer().getName()


def check_layers(block):
    print("-- layers", flush=True)
    high = set()
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == decoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() not in SIGNAL_LAYERS:
                high.add(f"{net.getName()} on {layer.getName()}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box_layer(box) not in SIGNAL_LAYERS:
                    high.add(f"{net.getName()} on {box_layer(box)}")
    for text in sorted(high)[:5]:
        print(f"      {text}")
    item(not high, f"no signal wire above {TOP_SIGNAL_LAYER} ({wired} nets wired)")

    supply_layers = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            item(False, f"supply net {name} exists")
            continue
        used = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                used.add(box_layer(box))
        supply_layers[name] = used
        item("TopMetal2" not in used, f"{name} has nothing on TopMetal2 (layers {', '.join(sorted(used))})")
        bterm = block.findBTerm(name)
        pin_layers = set()
        if bterm is not None:
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    pin_layers.add(box.getTechLayer().getName())
        item(pin_layers == {"TopMetal1"}, f"{name} pins on {', '.join(sorted(pin_layers)) or 'nothing'}, planned TopMetal1")


def check_scan(block, taken=None):
    print("-- scan", flush=True)
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    plain = [inst for inst in flops if inst.getMaster().getName() != SCAN_FLOP]
    for inst in plain[:5]:
        print(f"      {inst.getName()} is {inst.getMaster().getName()}")
    item(flops and not plain, f"all {len(flops)} flops are {SCAN_FLOP} ({len(plain)} not)")

    all_scan = {inst.getName(): inst for inst in flops if inst.getMaster().findMTerm("SCD") is not None}
    spare_flops = {name for name in all_scan if SPARE.match(name)}

    # Count a taken spare flop as a scan flop, which must sit on a chain
    joined = spare_flops & taken if taken is not None else set()
    free_flops = spare_flops - joined
    scan = {name: inst for name, inst in all_scan.items() if name not in free_flops}
    enable_open = [name for name, inst in scan.items()
                   if source_port(inst.findITerm("SCE").getNet()) != "scan_en"]
    item(scan and not enable_open, f"every scan flop's SCE comes from scan_en ({len(enable_open)} not)")

    # The synchronizer's first stage: cleared straight from rst_n, feeding the
    # D of the other flop cleared from rst_n
    reset_flops = [inst for inst in scan.values() if source_port(inst.findITerm("RESET_B").getNet()) == "rst_n"]
    first_stage = None
    for inst in reset_flops:
        loads, _ = sinks(inst.findITerm("Q").getNet())
        if any(pin.getMTerm().getName() == "D" and pin.getInst() in reset_flops for pin in loads):
            first_stage = inst.getName()
    item(first_stage is not None, f"reset synchronizer's first stage found ({first_stage})")

    lengths = []
    visited = set()
    for k in range(CHAINS):
        port = block.findBTerm(f"scan_in[{k}]")
        if port is None or port.getNet() is None:
            item(False, f"chain {k}: scan_in[{k}] is connected")
            continue
        net = port.getNet()
        chain = []
        end = None
        while True:
            pins, ports = sinks(net)
            shift = [pin for pin in pins if pin.getMTerm().getName() == "SCD" and pin.getInst().getName() in all_scan]
            if not shift:
                end = ports
                break
            if len(shift) > 1:
                end = []
                break
            inst = shift[0].getInst()
            if inst.getName() in free_flops:
                unlisted = ", which the taken list does not name" if taken is not None else ""
                item(False, f"chain {k} reaches spare flop {inst.getName()}{unlisted}")
            if inst.getName() in visited:
                end = []
                break
            visited.add(inst.getName())
            chain.append(inst.getName())
            net = inst.findITerm("Q").getNet()
        out_names = [bterm.getName() for bterm in (end or [])]
        ends_right = f"scan_out[{k}]" in out_names
        last = chain[-1] if chain else None
        item(ends_right and chain and last != first_stage,
             f"chain {k}: {len(chain)} flops from scan_in[{k}] to {', '.join(out_names) or 'nothing'}, "
             f"last {last}")
        lengths.append(len(chain))
    if lengths:
        item(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)}..{max(lengths)})")
    chained = visited - free_flops
    if taken is None:
        item(len(chained) == len(scan), f"every scan flop in exactly one chain ({len(chained)} of {len(scan)})")
        item(not visited & spare_flops,
             f"{len(spare_flops)} spare flops outside the chains ({len(visited & spare_flops)} in a chain)")
        return
    item(len(chained) == len(scan),
         f"every scan flop in exactly one chain, {len(joined)} taken spare flops included "
         f"({len(chained)} of {len(scan)})")
    item(not visited & free_flops,
         f"{len(free_flops)} free spare flops outside the chains ({len(visited & free_flops)} in a chain)")


def tie_kind(net):
    """lo or hi for a net driven by a tie cell, else None."""
    if net is None:
        return None
    for iterm in net.getITerms():
        match = TIE.match(iterm.getInst().getMaster().getName())
        if match and iterm.isOutputSignal():
            return match.group(1)
    return None


def loads(inst, exempt):
    """Ports and input pins on a cell's output nets, leaving out cells named in exempt."""
    found = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isOutputSignal():
            continue
        found += [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        found += [f"{pin.getInst().getName()}/{pin.getMTerm().getName()}" for pin in net.getITerms()
                  if pin.isInputSignal() and pin.getInst().getName() not in exempt]
    return found


def check_spares(block, taken=None):
    print("-- spare cells", flush=True)
    kinds = {}
    spares = []
    others = 0
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            spares.append(inst)
            kinds[match.group(2)] = kinds.get(match.group(2), 0) + 1
        elif (not inst.getMaster().isBlock() and inst.getMaster().getType().startswith("CORE")
              and not is_physical_only(inst)):
            others += 1
    share = 100.0 * len(spares) / others if others else 0.0
    print("      " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())), flush=True)
    if taken is None:
        item(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
             f"{len(spares)} spare cells, {share:.2f}% of the {others} other cells, "
             f"within {SPARE_SHARE[0]:g}..{SPARE_SHARE[1]:g}%")
    else:
        used = sum(1 for inst in spares if inst.getName() in taken)
        item(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
             f"{len(spares)} spare cells placed, taken or free ({used} taken), {share:.2f}% of the "
             f"{others} other cells, within {SPARE_SHARE[0]:g}..{SPARE_SHARE[1]:g}%")

    # Hold every spare that the taken list does not name to the spare rules
    loose, touchable, stuck, open_inputs = [], [], [], []
    for inst in spares:
        name = inst.getName()
        flop = inst.getMaster().getName() == SCAN_FLOP
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            loose.append(name)
        if taken is not None and name in taken:
            continue
        if flop and inst.isDoNotTouch():
            stuck.append(name if taken is None else f"{name} is dont_touch")
        if not flop and not inst.isDoNotTouch():
            touchable.append(name if taken is None else f"{name} is not dont_touch, and not in the taken list")
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            wanted = "hi" if iterm.getMTerm().getName() == "RESET_B" else "lo"
            if tie_kind(iterm.getNet()) != wanted:
                text = f"{name}/{iterm.getMTerm().getName()} not tied {wanted}"
                if taken is not None:
                    net = iterm.getNet()
                    text += f", on {net.getName() if net else 'no net'}, and not in the taken list"
                open_inputs.append(text)
    for text in (loose + touchable + stuck + open_inputs)[:5]:
        print(f"      {text}")
    item(spares and not loose, f"every spare cell is fixed ({len(loose)} not)")
    if taken is None:
        item(spares and not touchable, f"every spare gate and tie cell is dont_touch ({len(touchable)} not)")
        item(not stuck, f"no spare flop is dont_touch ({len(stuck)} are)")
        item(spares and not open_inputs, f"every spare input is on a tie net ({len(open_inputs)} not)")
        return
    item(spares and not touchable,
         f"every spare gate and tie cell outside the taken list is dont_touch ({len(touchable)} not)")
    item(not stuck, f"no spare flop outside the taken list is dont_touch ({len(stuck)} are)")
    item(spares and not open_inputs,
         f"every input of the spares outside the taken list is on a tie net ({len(open_inputs)} not)")


def read_taken(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  cannot read taken list {path}")
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def check_taken(block, names, path):
    print(f"-- taken spares ({path})", flush=True)
    taken = set(names)
    spare_names = {inst.getName() for inst in block.getInsts() if SPARE.match(inst.getName())}
    free = spare_names - taken

    # Check the list against the database
    wrong = []
    for name in sorted(taken):
        if block.findInst(name) is None:
            wrong.append(f"{name} is not in the database")
        elif name not in spare_names:
            wrong.append(f"{name} is no spare cell")
    wrong += [f"{name} is named {names.count(name)} times" for name in sorted(taken) if names.count(name) > 1]
    for text in wrong[:10]:
        print(f"      {text}")
    item(not wrong, f"every name in the taken list is a spare cell, named once "
                    f"({len(names)} names, {len(wrong)} wrong)")

    # Require each taken spare to drive something, and a taken flop to be clocked and reset
    idle, tied = [], []
    for name in sorted(taken & spare_names):
        inst = block.findInst(name)
        if not loads(inst, free):
            idle.append(f"{name} drives no load")
        if inst.getMaster().getName() == SCAN_FLOP:
            for pin in ("CLK", "RESET_B"):
                net = inst.findITerm(pin).getNet()
                if net is None or tie_kind(net) is not None:
                    tied.append(f"{name}/{pin} on {net.getName() if net else 'no net'}")

    # Find spares that the list leaves out yet that drive the design
    busy = []
    for name in sorted(free):
        outside = loads(block.findInst(name), spare_names)
        if outside:
            busy.append(f"{name} drives {outside[0]}, and is not in the taken list")
    for text in (idle + tied + busy)[:10]:
        print(f"      {text}")
    item(not idle, f"every taken spare drives a load ({len(idle)} not)")
    item(not tied, f"every taken spare flop has CLK and RESET_B off the tie nets ({len(tied)} not)")
    item(not busy, f"no spare outside the taken list drives a cell or port outside the spares ({len(busy)} do)")


def main():
    parser = argparse.ArgumentParser(description="Hold the floorplan and scan to their targets.")
    parser.add_argument("--results", help="ORFS results folder, needed without --final-db")
    parser.add_argument("--config", action="append", required=True, help="flow settings; later files override")
    parser.add_argument("--floorplan-db", help="default: RESULTS/2_1_floorplan.odb")
    parser.add_argument("--placed-db", help="default: RESULTS/3_place.odb")
    parser.add_argument("--final-db", help="read every item from this routed database, for a variant "
                                           "without placement databases")
    parser.add_argument("--taken", help="spares taken by a metal-only change, one instance a line")
    args = parser.parse_args()
    if not args.final_db and not args.results:
        parser.error("--results is needed without --final-db")
    if args.final_db and (args.floorplan_db or args.placed_db):
        parser.error("--final-db replaces --floorplan-db and --placed-db")
    names = read_taken(args.taken) if args.taken is not None else None

    check_config(read_config(args.config))
    if args.final_db:
        print(f"-- reading {args.final_db}", flush=True)
        _, placed = load(args.final_db)
        check_outline(placed, final=True)
    else:
        print(f"-- reading {args.floorplan_db or args.results + '/2_1_floorplan.odb'}", flush=True)
        _, floorplan = load(args.floorplan_db or os.path.join(args.results, "2_1_floorplan.odb"))
        check_outline(floorplan)
        print(f"-- reading {args.placed_db or args.results + '/3_place.odb'}", flush=True)
        _, placed = load(args.placed_db or os.path.join(args.results, "3_place.odb"))
    taken = set(names) if names is not None else None
    check_macros(placed)
    check_pins(placed)
    check_layers(placed)
    check_scan(placed, taken)
    check_spares(placed, taken)
    if names is not None:
        check_taken(placed, names, args.taken)

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} item(s)")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

if __name__ == "__main__":
    main()
