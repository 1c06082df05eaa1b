#!/usr/bin/env python3
# Liberty arc table

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_handoff import CLOCK, CORNERS, DESIGN, Unparsed, liberty_pins, read_liberty  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EDGES = ("rise", "fall")
CORNER_TITLES = {"slow_1p08V_125C": "Slow", "typ_1p20V_25C": "Typical", "fast_1p32V_m40C": "Fast"}

# Figure name, table text, Liberty pin, timing_type, Liberty groups for rise and fall
ARCS = [
    ("clock_to_m_isp_tvalid", "``clk_core`` to ``m_isp_tvalid`` at {load:g} fF", "m_isp_tvalid", "rising_edge",
     ("cell_rise", "cell_fall")),
    ("setup_s_depth_tvalid", "``s_depth_tvalid`` setup", "s_depth_tvalid", "setup_rising",
     ("rise_constraint", "fall_constraint")),
    ("setup_m_isp_tready", "``m_isp_tready`` setup", "m_isp_tready", "setup_rising",
     ("rise_constraint", "fall_constraint")),
    ("min_clock_tree", "``clk_core`` insertion delay, least", CLOCK, "min_clock_tree_path",
     ("cell_rise", "cell_fall")),
    ("max_clock_tree", "``clk_core`` insertion delay, most", CLOCK, "max_clock_tree_path",
     ("cell_rise", "cell_fall")),
]


class Missing(Exception):
    pass


def numbers(table, where):
    values = table["attributes"].get("values")
    if not values:
        raise Missing(f"{where}: {table['kind']} has no values")
    try:
        return [float(number) for text in values for number in text.split(",")]
    except ValueError as error:
        raise Unparsed(f"{where}: {table['kind']} values: {error}")


def at_load(table, load, where):
    """Interpolate a one-axis table at a load in pF, inside its index only."""
    values = numbers(table, where)
    index = table["attributes"].get("index_1")
    if index is None:
        raise Unparsed(f"{where}: {table['kind']} has no index_1")
    loads = [float(number) for text in index for number in text.split(",")]
    if len(loads) != len(values) or len(loads) < 2:
        raise Unparsed(f"{where}: {table['kind']} has {len(loads)} loads for {len(values)} values")
    if not loads[0] <= load <= loads[-1]:
        raise Unparsed(f"{where}: load {load} pF lies outside the table ({loads[0]} to {loads[-1]} pF)")
    for low, high, first, second in zip(loads, loads[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    raise Unparsed(f"{where}: {table['kind']} loads are not ascending")


def liberty_figures(path, load):
    """Return {(figure, edge): ns} for the arcs of one Liberty view."""
    library = read_liberty(path)
    _, pins, _ = liberty_pins(library, path)
    figures = {}
    for name, _, pin_name, timing_type, groups in ARCS:
        pin = pins.get(pin_name)
        if pin is None:
            raise Missing(f"{path}: no pin {pin_name}")
        timings = [group for group in pin["groups"] if group["kind"] == "timing"
                   and group["attributes"].get("timing_type") == timing_type
                   and (pin_name == CLOCK or group["attributes"].get("related_pin") == CLOCK)]
        if len(timings) != 1:
            raise Missing(f"{path}: pin {pin_name} has {len(timings)} {timing_type} arcs from {CLOCK}")
        timing = timings[0]
        where = f"{path}:{timing['line']}"
        for edge, group in zip(EDGES, groups):
            tables = [table for table in timing["groups"] if table["kind"] == group]
            if len(tables) != 1:
                raise Missing(f"{where}: {pin_name} {timing_type} has {len(tables)} {group} tables")
            table = tables[0]
            if timing_type == "rising_edge":
                # The table's index is the driver's whole load, the block's own pin and wire included
                own = float(pin["attributes"].get("capacitance", "nan"))
                if own != own:
                    raise Missing(f"{path}: output {pin_name} has no capacitance")
                figures[(name, edge)] = at_load(table, load + own, where)
            else:
                values = numbers(table, where)
                if len(values) != 1:
                    raise Unparsed(f"{where}: {pin_name} {group} is not a scalar")
                figures[(name, edge)] = values[0]
    return figures


def block_figures(corner, args, log_path):
    """Run the block's own timing at one corner, returning {(figure, edge): ns}."""
    environment = dict(os.environ, DB=args.db, SPEF=args.spef_dir, SRAM_VIEWS=args.sram_views,
                       CORNER=corner.split("_")[0], SDC=args.session_sdc)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               os.path.join(ROOT, "scripts", "liberty_arcs.tcl")]
    print(f"{corner}: timing the block ({log_path})", flush=True)
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Missing(f"{corner}: block timing did not run: {error}")
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    figures = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"FIGURE (\S+) (rise|fall) (-?[0-9.]+)", line.strip())
        if match:
            figures[(match.group(1), match.group(2))] = float(match.group(3))
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if line.startswith("Error")]
        raise Missing(f"{corner}: block timing ended with {result.returncode}: {errors[-1:] or 'see the log'}")
    missing = [f"{name} {edge}" for name, *_ in ARCS for edge in EDGES if (name, edge) not in figures]
    if missing:
        raise Missing(f"{corner}: block timing gave no {', '.join(missing)}")
    return figures


def write_table(path, corners, liberty, block, args):
    load_ff = args.load_pf * 1000
    lines = [
        f".. Generated by scripts/liberty_arcs.py from the hand-off Liberty views and the routed database; do not edit",
        "",
        f"Run {args.run}. Each cell gives the Liberty view's figure and then the block's own",
        "timing (OpenSTA on the routed database with the corner's sign-off SPEF and",
        "libraries, without derate), in ns.",
        "",
    ]
    header = ["Arc", "Edge"] + [CORNER_TITLES.get(corner, corner) for corner in corners]
    rows = []
    for name, text, *_ in ARCS:
        for edge in EDGES:
            cells = [f"{liberty[corner][(name, edge)]:.3f} / {block[corner][(name, edge)]:.3f}" for corner in corners]
            rows.append([text.format(load=load_ff), edge] + cells)
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off Liberty arcs with the block's own timing")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--spef-dir", required=True, help="folder of the sign-off SPEF, one file per corner")
    parser.add_argument("--sram-views", required=True, help="folder of the SRAM Liberty copies")
    parser.add_argument("--sdc", required=True, help="model constraints of the hand-off views")
    parser.add_argument("--out", required=True, help="RST table to write")
    parser.add_argument("--run", required=True, help="run label for the table, such as r14")
    parser.add_argument("--load-pf", type=float, default=0.020, help="external load on the outputs (pF)")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest difference allowed (ns)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one corner's timing")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()

    # Remove an older table, so that a failed run leaves none behind
    out_dir = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(out_dir, exist_ok=True)
    if os.path.exists(args.out):
        os.remove(args.out)

    # Set the output load ahead of the model constraints, whose budgets
    # already run a delay calculation. OpenSTA keeps a driver's delay when
    # its port's load changes after that.
    args.session_sdc = os.path.join(out_dir, "liberty_arcs.sdc")
    with open(args.session_sdc, "w") as handle:
        handle.write(f"set_load {args.load_pf} [all_outputs]\nsource {os.path.abspath(args.sdc)}\n")

    liberty = {}
    block = {}
    failures = []
    for corner in args.corners:
        path = os.path.join(args.handoff, f"{DESIGN}_{corner}.lib")
        try:
            liberty[corner] = liberty_figures(path, args.load_pf)
            print(f"{corner}: read {len(liberty[corner])} figures from {path}", flush=True)
            block[corner] = block_figures(corner, args, os.path.join(out_dir, f"liberty_arcs_{corner}.log"))
        except (Unparsed, Missing, OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL  {error}", flush=True)
            failures.append(str(error))
            continue
        for name, *_ in ARCS:
            for edge in EDGES:
                view = liberty[corner][(name, edge)]
                own = block[corner][(name, edge)]
                difference = view - own
                within = abs(difference) <= args.tolerance
                print(f"{'PASS' if within else 'FAIL'}  {corner} {name} {edge}: Liberty {view:.4f} ns, "
                      f"block {own:.4f} ns, difference {difference:+.4f} ns (at most {args.tolerance})", flush=True)
                if not within:
                    failures.append(f"{corner} {name} {edge}")

    if len(block) == len(args.corners):
        write_table(args.out, args.corners, liberty, block, args)
        print(f"Wrote {args.out}", flush=True)
    if failures:
        print(f"liberty_arcs: {len(failures)} failed", flush=True)
        sys.exit(1)
    print("liberty_arcs: all passed", flush=True)


if __name__ == "__main__":
    main()
