#!/usr/bin/env python3
# Register enable activity

import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_LIB = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib")
CELL_LIB = os.path.join(KIT_LIB, "sg13g2_stdcell_typ_1p20V_25C.lib")
CELL_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAM_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
GATE_CELL = "sg13g2_slgcp_1"
FLOP_TYPES = ("$dff", "$dffe", "$adff", "$adffe")
PROBE = "u_enable_probe"
THREADS = 4


class Bad(Exception):
    pass


def say(text):
    print(f"enable_activity: {text}", flush=True)


def run(command, log, cwd=None):
    say(f"running {command[0]}, log {log}")
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(part) for part in command) + "\n")
        handle.flush()
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status != 0:
        raise Bad(f"{command[0]} exited with {status}, see {log}")


# Netlist with explicit enables

def write_netlist(rtl, out, design):
    sources = []
    for path in design["files"]:
        source = os.path.join(rtl, os.path.basename(path))
        if not os.path.isfile(source):
            raise Bad(f"missing RTL file {source}")
        sources.append(source)
    libs = [CELL_LIB] + [os.path.join(KIT_LIB, f"{macro}_typ_1p20V_25C.lib") for macro in design["macros"]]
    for lib in libs:
        if not os.path.isfile(lib):
            raise Bad(f"missing Liberty {lib}")
    script = os.path.join(out, "netlist.ys")
    with open(script, "w") as handle:
        for lib in libs:
            handle.write(f"read_liberty -lib {lib}\n")
        handle.write(f"read_slang --top {design['top']} {' '.join(sources)}\n")
        handle.write(f"hierarchy -top {design['top']}\n")
        # Fold every hold condition into the flops' enable pins
        handle.write("proc\nflatten\nchformal -remove\nopt_expr\nopt_clean\nopt_dff\nopt_clean\nbmuxmap\ndemuxmap\nbwmuxmap\nautoname\n")
        handle.write(f"write_json {out}/netlist.json\nwrite_verilog -noattr {out}/netlist.v\n")
    run(["yosys", "-q", "-l", os.path.join(out, "yosys.log"), script], os.path.join(out, "yosys.run.log"))


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def bit_names(module):
    # Prefer a register's own name to the ports and wires that share its bits
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = offset + (width - 1 - position if upto else position)
                names[bit].append((name, index, width))
    return names


def pick_name(candidates, hint, any_public=False):
    public = [entry for entry in candidates if "$" not in entry[0]]
    if not public and any_public:
        public = [entry for entry in candidates if not entry[0].startswith("$")]
    for entry in public:
        if entry[0] == hint:
            return entry
    if not public:
        return None
    return sorted(public, key=lambda entry: (-entry[0].count("."), entry[0]))[0]


def reference(entry):
    name, index, width = entry
    return escaped(name) if width == 1 else f"{escaped(name)}[{index}]"


def read_flops(netlist, top):
    module = netlist["modules"].get(top)
    if module is None:
        raise Bad(f"netlist has no module {top}")
    names = bit_names(module)
    clock = module["ports"]["clk_core"]["bits"][0]
    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            gates[cell["connections"]["GCLK"][0]] = (name, cell["connections"]["GATE"][0])
    flops = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if not kind.startswith("$") or "dff" not in kind:
            continue
        if kind not in FLOP_TYPES:
            raise Bad(f"flop {name} is a {kind}, which this count does not model")
        connections = cell["connections"]
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            raise Bad(f"flop {name} takes the falling edge")
        clock_bit = connections["CLK"][0]
        if clock_bit == clock:
            gate = None
        elif clock_bit in gates:
            gate = gates[clock_bit]
        else:
            raise Bad(f"flop {name} is clocked by neither clk_core nor a {GATE_CELL}")
        enable = None
        if "EN" in connections:
            enable = (connections["EN"][0], int(cell["parameters"]["EN_POLARITY"], 2) == 1)
        hint = name.split("_$")[0]
        for bit in connections["Q"]:
            entry = pick_name(names.get(bit, []), hint)
            if entry is None:
                raise Bad(f"flop {name} drives a bit with no register name")
            flops.append({"register": entry[0], "gate": gate, "enable": enable,
                          "reset": connections.get("ARST", [None])[0]})
    return names, flops


def group_of(register):
    # Registers of every lane, stage and entry share a group
    path = re.sub(r"\[\d+\]", "", register)
    unit, _, name = path.rpartition(".")
    if not unit or not name:
        raise Bad(f"unknown group for register {register}: it sits in no unit")
    return unit, name


# Probe and bench

def write_probe(out, names, flops, design):
    probes = {}

    def probe(bit, what):
        if bit == "1":
            return bit
        if not isinstance(bit, int):
            raise Bad(f"{what} is tied to {bit}")
        if bit not in probes:
            entry = pick_name(names.get(bit, []), None, any_public=True)
            if entry is None:
                raise Bad(f"{what} has no public net name")
            probes[bit] = (len(probes), reference(entry))
        return probes[bit][0]

    # Count the cycles out of reset, as the synchronized reset of most flops says
    resets = collections.Counter(flop["reset"] for flop in flops if flop["reset"] is not None)
    if not resets:
        raise Bad("no flop has an asynchronous reset")
    reset_index = probe(resets.most_common(1)[0][0], "the flops' reset")
    pairs = []
    for flop in flops:
        gate = probe(flop["gate"][1], f"gate {flop['gate'][0]}") if flop["gate"] else "1"
        if flop["enable"]:
            bit, positive = flop["enable"]
            enable = probe(bit, f"enable of {flop['register']}")
        else:
            enable, positive = "1", True
        pairs.append((enable, positive, gate))
    width = len(probes)
    order = sorted(probes.values())
    text = open(os.path.join(out, "netlist.v")).read()
    end = text.rstrip().rfind("endmodule")
    if end < 0:
        raise Bad("netlist.v has no endmodule")
    sample = ",\n      ".join(ref for _, ref in reversed(order))
    instance = (f"  enable_probe #(.WIDTH({width})) {PROBE} (\n    .clk    (clk_core),\n"
                f"    .sample ({{\n      {sample}\n    }})\n  );\n")
    with open(os.path.join(out, "netlist_probe.v"), "w") as handle:
        handle.write(text[:end] + instance + text[end:])
    with open(os.path.join(out, "probe.sv"), "w") as handle:
        handle.write("// Generated by scripts/enable_activity.py; do not edit\n\n"
                     "module enable_probe #(\n  parameter int WIDTH = 1\n) (\n"
                     "  input logic             clk,\n  input logic [WIDTH-1:0] sample\n);\n"
                     "endmodule\n\n"
                     f"module enable_activity_top;\n  {design['bench']['top']} bench ();\n\n"
                     "  // Copy the probe here, since the trace leaves out the netlist's scopes\n"
                     f"  logic             clk;\n  logic [{width - 1}:0] sample;\n\n"
                     f"  assign clk    = bench.dut.{PROBE}.clk;\n  assign sample = bench.dut.{PROBE}.sample;\n\n"
                     "  string vcd;\n\n  initial begin\n"
                     "    if (!$value$plusargs(\"vcd=%s\", vcd))\n      $fatal(1, \"no +vcd= path\");\n"
                     "    $dumpfile(vcd);\n    $dumpvars(1, enable_activity_top);\n  end\nendmodule\n")
    return {"width": width, "reset": reset_index, "pairs": pairs}


def simulate(out, design, vcd):
    models = [os.path.join(CELL_MODELS, "sg13g2_udp.v"), os.path.join(CELL_MODELS, "sg13g2_stdcell.v")]
    for macro in design["macros"]:
        models += [os.path.join(SRAM_MODELS, f"{macro}.v"),
                   os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    for path in models + bench:
        if not os.path.isfile(path):
            raise Bad(f"missing {path}")
    # Trace the probe alone, since the whole netlist dumps hundreds of MB
    config = os.path.join(out, "trace.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for path in models + bench + [os.path.join(out, "netlist_probe.v")]:
            handle.write(f"tracing_off -file \"{path}\"\n")
    build = os.path.join(out, "obj")
    run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-ZERODLY", "-Wno-TIMESCALEMOD", "-Wno-MULTITOP", "+define+FUNCTIONAL",
         "--top-module", "enable_activity_top", "-Mdir", build, "-j", str(THREADS)]
        + [config] + models + [os.path.join(out, "netlist_probe.v")] + bench + [os.path.join(out, "probe.sv")],
        os.path.join(out, "build.log"))
    runs = [entry for entry in design["bench"]["plusargs"] if re.search(r"\bworkload\b", entry)]
    if len(runs) != 1:
        raise Bad(f"design.json names {len(runs)} workload runs, not one")
    period = design["clocks"][0]["period_ns"]
    log = os.path.join(out, "workload.log")
    run([os.path.join(build, "Venable_activity_top")] + runs[0].split() + [f"+period_ns={period}", f"+vcd={vcd}"],
        log, cwd=ROOT)
    lines = [line for line in open(log).read().splitlines() if not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS":
        raise Bad(f"the workload run on the netlist did not pass, see {log}")
    say("the workload run passes on the netlist")


# Count enables in the dump

def count(vcd, probe):
    if not os.path.isfile(vcd):
        raise Bad(f"missing VCD {vcd}")
    width = probe["width"]
    codes = {}
    scope = []
    known = set()
    in_header = True
    clock_level = "0"
    # The last column is a constant one for flops without an enable or a gate
    current = numpy.zeros(width + 1, dtype=numpy.int64)
    current[width] = 1
    pending = None
    pending_clock = None
    edges = 0
    totals = numpy.zeros(width + 1, dtype=numpy.int64)
    pair_keys = sorted(set(probe["pairs"]), key=str)
    enable_index = numpy.array([width if key[0] == "1" else key[0] for key in pair_keys])
    inverted = numpy.array([0 if key[1] else 1 for key in pair_keys])
    gate_index = numpy.array([width if key[2] == "1" else key[2] for key in pair_keys])
    loads = numpy.zeros(len(pair_keys), dtype=numpy.int64)

    def settle():
        # Count the values before the edge, then take the edge's changes
        nonlocal current, clock_level, edges
        if pending_clock == "1" and clock_level == "0" and current[probe["reset"]]:
            edges += 1
            totals[:] += current
            loads[:] += (current[enable_index] ^ inverted) & current[gate_index]
        if pending is not None:
            current = pending
        if pending_clock is not None:
            clock_level = pending_clock
    with open(vcd) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if in_header:
                words = text.split()
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    if scope == ["enable_activity_top"]:
                        codes[words[4]] = words[3]
                    known.add(words[3])
                elif words[0] == "$enddefinitions":
                    in_header = False
                    lookup = codes
                    if "clk" not in lookup or "sample" not in lookup:
                        raise Bad(f"{vcd} has no probe clk and sample")
                    clock_code = lookup["clk"]
                    sample_code = lookup["sample"]
                continue
            if text.startswith("#"):
                settle()
                pending = None
                pending_clock = None
                continue
            if text.startswith("$"):
                if text.split()[0] in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff", "$comment"):
                    continue
                raise Bad(f"{vcd}:{number}: unparsed line {text[:60]}")
            if text[0] == "b":
                value, _, code = text[1:].partition(" ")
                if code == sample_code:
                    if not re.fullmatch(r"[01]+", value) or len(value) > width:
                        raise Bad(f"{vcd}:{number}: unparsed sample {text[:60]}")
                    bits = value.rjust(width, "0")[::-1]
                    pending = numpy.append(numpy.frombuffer(bits.encode(), dtype=numpy.uint8) - ord("0"), 1)
                    pending = pending.astype(numpy.int64)
                    continue
                if code not in known:
                    raise Bad(f"{vcd}:{number}: unknown signal {code}")
                continue
            if text[0] in "01xz" and text[1:] in known:
                if text[1:] == clock_code:
                    pending_clock = text[0]
                continue
            raise Bad(f"{vcd}:{number}: unparsed line {text[:60]}")
    if in_header:
        raise Bad(f"{vcd} ends in its header")
    settle()
    if edges == 0:
        raise Bad(f"{vcd} has no clock edge out of reset")
    joint = {key: int(value) for key, value in zip(pair_keys, loads)}
    return edges, totals, joint


def measure(args):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    vcd = os.path.abspath(args.vcd) if args.vcd else os.path.join(out, "workload.vcd")
    say(f"writing the netlist of {args.rtl} with explicit enables")
    write_netlist(os.path.abspath(args.rtl), out, design)
    names, flops = read_flops(json.load(open(os.path.join(out, "netlist.json"))), design["top"])
    say(f"{len(flops)} flops, {len(set(flop['gate'] for flop in flops if flop['gate']))} clock gates")
    probe = write_probe(out, names, flops, design)
    if not args.vcd:
        say(f"simulating the workload run with {probe['width']} probes")
        simulate(out, design, vcd)
    say(f"counting {vcd}")
    edges, totals, joint = count(vcd, probe)
    say(f"{edges} cycles out of reset")

    groups = collections.OrderedDict()
    for flop, (enable, positive, gate) in zip(flops, probe["pairs"]):
        unit, name = group_of(flop["register"])
        key = f"{unit}.{name}"
        entry = groups.setdefault(key, {"unit": unit, "register": name, "flops": 0, "gated": 0,
                                        "clock": 0.0, "load": 0.0, "gates": set()})
        entry["flops"] += 1
        clock_share = 1.0 if gate == "1" else totals[gate] / edges
        entry["clock"] += clock_share
        entry["load"] += joint[(enable, positive, gate)] / edges
        if flop["gate"]:
            entry["gated"] += 1
            entry["gates"].add(re.sub(r"\[\d+\]", "", flop["gate"][0]))
    result = []
    for key, entry in groups.items():
        flops_count = entry["flops"]
        result.append({"group": key, "unit": entry["unit"], "register": entry["register"], "flops": flops_count,
                       "gated": entry["gated"], "clock_share": entry["clock"] / flops_count,
                       "load_share": entry["load"] / flops_count, "gates": sorted(entry["gates"])})
    gate_shares = {}
    for flop, (_, _, gate) in zip(flops, probe["pairs"]):
        if flop["gate"]:
            gate_shares[flop["gate"][0]] = totals[gate] / edges
    report = {"rtl": args.label or args.rtl, "cycles": int(edges), "flops": len(flops), "gates": len(gate_shares),
              "gates_open": sum(gate_shares.values()), "groups": result}
    path = os.path.join(out, "groups.json")
    json.dump(report, open(path, "w"), indent=1)
    say(f"{len(result)} groups written to {path}")


# Table for the specification

def load(path):
    if not os.path.isfile(path):
        raise Bad(f"missing measurement {path}")
    report = json.load(open(path))
    return report, {entry["group"]: entry for entry in report["groups"]}


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def share(value):
    return f"{100 * value:.1f}%"


def clock(gated, flops, value):
    if gated == 0:
        return "ungated"
    if gated == flops:
        return f"gated, {share(value)}"
    return f"{gated} gated, {share(value)}"


def table(args):
    before_report, before = load(args.before)
    after_report, after = load(args.after)
    for key in sorted(set(before) - set(after)):
        raise Bad(f"unknown group {key} in {args.before}: the measurement after has no such register")
    for key in sorted(set(after) - set(before)):
        raise Bad(f"unknown group {key} in {args.after}: the measurement before has no such register")
    rows = []
    small = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0, 0])
    saving = 0.0
    for key, entry in sorted(after.items(), key=lambda item: (item[1]["unit"], -item[1]["flops"], item[0])):
        old = before[key]
        if old["flops"] != entry["flops"]:
            raise Bad(f"group {key} has {old['flops']} flops before and {entry['flops']} after")
        saving += entry["flops"] * (old["clock_share"] - entry["clock_share"])
        if entry["flops"] < args.min_flops:
            bucket = small[entry["unit"]]
            bucket[0] += entry["flops"]
            bucket[1] += entry["flops"] * old["clock_share"]
            bucket[2] += entry["flops"] * entry["clock_share"]
            bucket[3] += entry["flops"] * entry["load_share"]
            bucket[4] += old["gated"]
            bucket[5] += entry["gated"]
            continue
        rows.append([f"``{entry['unit']}``", f"``{entry['register']}``", str(entry["flops"]),
                     share(entry["load_share"]), clock(old["gated"], old["flops"], old["clock_share"]),
                     clock(entry["gated"], entry["flops"], entry["clock_share"])])
    for unit, (flops_count, old_clock, new_clock, load_sum, old_gated, new_gated) in sorted(small.items()):
        rows.append([f"``{unit}``", f"others under {args.min_flops} flops", str(flops_count),
                     share(load_sum / flops_count), clock(old_gated, flops_count, old_clock / flops_count),
                     clock(new_gated, flops_count, new_clock / flops_count)])
    rows.sort(key=lambda row: row[0])
    header = ["Unit", "Register", "Flops", "Loads", "Clock before", "Clock after"]
    with open(args.output, "w") as handle:
        handle.write(".. Generated by scripts/enable_activity.py from the bench run workload; do not edit\n\n")
        handle.write(f"Bench run ``workload`` on the RTL of {before_report['rtl']} (before, "
                     f"{before_report['gates']} clock gates) and of {after_report['rtl']} (after, "
                     f"{after_report['gates']} clock gates), {after_report['cycles']:,} cycles out of reset.\n\n")
        handle.write(rst_table(header, rows) + "\n")
    say(f"{len(rows)} rows written to {args.output}")
    say(f"open clock gates a cycle: {before_report['gates_open']:.1f} before, {after_report['gates_open']:.1f} after")
    say(f"clocked flops a cycle: {sum(e['flops'] * e['clock_share'] for e in before.values()):.0f} before, "
        f"{sum(e['flops'] * e['clock_share'] for e in after.values()):.0f} after ({saving:.0f} fewer)")


def main():
    parser = argparse.ArgumentParser(description="share of cycles in which each register group loads")
    commands = parser.add_subparsers(dest="command", required=True)
    measure_parser = commands.add_parser("measure")
    measure_parser.add_argument("--rtl", default="rtl")
    measure_parser.add_argument("--out", required=True)
    measure_parser.add_argument("--vcd", help="count this dump of an earlier run instead of simulating")
    measure_parser.add_argument("--label", help="name of the RTL in the table, such as its commit")
    table_parser = commands.add_parser("table")
    table_parser.add_argument("--before", required=True)
    table_parser.add_argument("--after", required=True)
    table_parser.add_argument("--output", required=True)
    table_parser.add_argument("--min-flops", type=int, default=24)
    args = parser.parse_args()
    try:
        measure(args) if args.command == "measure" else table(args)
    except Bad as error:
        print(f"enable_activity: ERROR: {error}")
        print("ENABLE ACTIVITY FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
