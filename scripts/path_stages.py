#!/usr/bin/env python3
"""Stage delays of the worst path of each class in a grade reading log."""
import argparse
import re
import sys

ROW = re.compile(r"^\s+(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$")
CLOCK_CELL = re.compile(r"^(clk|delay)buf|clkbuf|_clk_core|gclk")


def kind_of(pin, cell):
    name = pin.rsplit("/", 1)[0]
    if cell.startswith("sg13g2_dlygate"):
        return "delay cells"
    if cell.startswith("sg13g2_buf") and re.search(r"(^|/)(fanout|rebuffer|wire|load_slew|split|input|output)\d*", name):
        return "repair buffers"
    if cell.startswith("sg13g2_buf"):
        return "buffers"
    return "logic"


def parse(text):
    sections = re.split(r'^WORST PATH of "(.*)"$', text, flags=re.M)
    for index in range(1, len(sections), 2):
        name, body = sections[index], sections[index + 1]
        launch = capture = None
        stages = {"clock to output": 0.0, "logic": 0.0, "repair buffers": 0.0, "buffers": 0.0, "delay cells": 0.0}
        counts = dict.fromkeys(stages, 0)
        setup = uncertainty = slack = None
        half = 0
        previous = None
        for line in body.splitlines():
            if "data arrival time" in line:
                half = 1
                continue
            if match := re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time", line):
                setup = -float(match.group(1)) if float(match.group(1)) < 0 else float(match.group(1))
            if match := re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty", line):
                uncertainty = -float(match.group(1))
            if match := re.search(r"^\s+(-?[\d.]+)\s+slack", line):
                slack = float(match.group(1))
            if match := re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+input external delay", line):
                launch = ("port", float(match.group(2)))
            row = ROW.match(line)
            if not row:
                continue
            delay, time, pin, cell = float(row.group(1)), float(row.group(2)), row.group(3), row.group(4)
            if half == 0:
                if pin.endswith(("/CLK", "/A_CLK")) and launch is None:
                    launch = ("clock", time)
                    previous = "clock pin"
                    continue
                if launch is None or (launch[0] == "clock" and previous != "clock pin" and previous is None):
                    continue
                if previous == "clock pin":
                    stages["clock to output"] += delay
                    counts["clock to output"] += 1
                    previous = "data"
                    continue
                if launch[0] == "port" and previous is None:
                    previous = "data"
                    if pin == cell or "(in)" in line:
                        continue
                if previous == "data" and not CLOCK_CELL.search(pin):
                    kind = kind_of(pin, cell)
                    stages[kind] += delay
                    counts[kind] += 1
            elif pin.endswith(("/CLK", "/A_CLK", "/GATE")) or "GATE" in pin:
                capture = time
        yield name, launch, stages, counts, capture, uncertainty, setup, slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="slow-corner log of scripts/grade_reading.tcl")
    args = parser.parse_args()
    try:
        text = open(args.log).read()
    except OSError as error:
        sys.exit(f"ERROR: cannot read {args.log}: {error}")
    rows = list(parse(text))
    match = re.search(r"^PERIOD ([\d.]+) ns", text, flags=re.M)
    if not match:
        sys.exit(f"ERROR: no PERIOD line in {args.log}")
    period = float(match.group(1))
    if not rows:
        sys.exit(f"ERROR: no WORST PATH section in {args.log}")
    print(f"{'class':36} {'launch':>7} {'c-to-q':>7} {'logic':>11} {'repair buf':>11} {'buffers':>11} {'delay':>11} {'capture':>7} {'setup':>6} {'slack':>7}")
    for name, launch, stages, counts, capture, uncertainty, setup, slack in rows:
        if slack is None or launch is None:
            sys.exit(f"ERROR: the path of '{name}' has no slack or launch line")
        cells = lambda kind: f"{stages[kind]:5.2f} ({counts[kind]:2d})"
        print(f"{name:36} {launch[1]:7.3f} {stages['clock to output']:7.3f} {cells('logic'):>11} "
              f"{cells('repair buffers'):>11} {cells('buffers'):>11} {cells('delay cells'):>11} "
              f"{capture - period if capture is not None else float('nan'):7.3f} "
              f"{setup if setup is not None else float('nan'):6.3f} {slack:7.3f}")


if __name__ == "__main__":
    main()
