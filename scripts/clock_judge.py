#!/usr/bin/env python3
"""Hold the clock reports of scripts/clock_report.tcl to the clock targets.

Usage: clock_judge.py [--insertion PS] [--skew PS] [--port PS] [--hold-pct PCT]
                      [--slvt-pct PCT] REPORT...

Each REPORT is one corner's clock report (reports/clock_STAGE_CORNER.txt).
The defaults are the targets of the requirements: insertion at most 350 ps
and skew at most 80 ps over every core flop and macro clock pin, port
registers within 50 ps of their clock's mean, hold buffers under 10% of the
standard-cell area, and SLVT cells at most 32% of the cells. Every line of a
report must be read; a report that lacks a figure, or holds a line that is
not understood, fails. Prints a PASS or FAIL line for each figure and exits 1
on any FAIL.
"""

import argparse
import re
import sys

CLOCK = re.compile(
    r"^(\S+)\s+(\d+) flops\s+(\d+) macro pins\s+insertion\s+([-\d.]+) ps\s+"
    r"skew\s+([-\d.]+) ps \(flops\s+([-\d.]+)\)\s+mean\s+([-\d.]+) ps$")
MACRO_RANGE = re.compile(r"^(\S+)\s+macro pins from\s+([-\d.]+) to\s+([-\d.]+) ps$")
PORT = re.compile(r"^(\S+)\s+port registers within\s+([-\d.]+) ps of the mean: (.+)$")
CELLS = re.compile(
    r"^cells\s+(\d+), area ([\d.]+) um2; hold buffers (\d+), ([\d.]+) um2 \(([\d.]+)% of area\); "
    r"SLVT (\d+) cells \(([\d.]+)%\), ([\d.]+)% of area$")
SLACK = re.compile(r"^slack\s+setup WNS .* hold WNS .*$")
HEADER = re.compile(r"^CLOCK REPORT (\S+) (\S+) \((.+)\)$")


def read(path):
    """The figures of one report, or a list of faults."""
    figures = {"clocks": {}, "ports": {}, "cells": None}
    faults = []
    with open(path, encoding="utf-8") as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if not lines or not HEADER.match(lines[0]):
        return None, [f"{path}: no CLOCK REPORT header"]
    figures["name"] = " ".join(HEADER.match(lines[0]).group(1, 2))
    for line in lines[1:]:
        if match := CLOCK.match(line):
            name = match.group(1)
            figures["clocks"][name] = {
                "flops": int(match.group(2)), "macro_pins": int(match.group(3)),
                "insertion": float(match.group(4)), "skew": float(match.group(5))}
        elif match := PORT.match(line):
            figures["ports"][match.group(1)] = (float(match.group(2)), match.group(3))
        elif match := CELLS.match(line):
            figures["cells"] = {
                "cells": int(match.group(1)), "hold_pct": float(match.group(5)),
                "slvt_pct": float(match.group(7))}
        elif MACRO_RANGE.match(line) or SLACK.match(line):
            continue
        else:
            faults.append(f"{path}: line not understood: {line}")
    if "clk" not in figures["clocks"] or "ring_clk" not in figures["clocks"]:
        faults.append(f"{path}: no figures for both clk and ring_clk")
    elif figures["clocks"]["clk"]["macro_pins"] == 0:
        faults.append(f"{path}: no macro clock pin counted on clk")
    if set(figures["ports"]) != set(figures["clocks"]):
        faults.append(f"{path}: port registers not given for every clock")
    if figures["cells"] is None:
        faults.append(f"{path}: no cell figures")
    return figures, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--insertion", type=float, default=350.0)
    parser.add_argument("--skew", type=float, default=80.0)
    parser.add_argument("--port", type=float, default=50.0)
    parser.add_argument("--hold-pct", type=float, default=10.0)
    parser.add_argument("--slvt-pct", type=float, default=32.0)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    failed = False

    def verdict(ok, text):
        nonlocal failed
        failed |= not ok
        print(("PASS " if ok else "FAIL ") + text)

    for path in args.reports:
        try:
            figures, faults = read(path)
        except OSError as error:
            figures, faults = None, [f"{path}: {error}"]
        for fault in faults:
            verdict(False, fault)
        if figures is None or faults:
            continue
        name = figures["name"]
        for clock, clock_figures in sorted(figures["clocks"].items()):
            verdict(clock_figures["insertion"] <= args.insertion,
                    f"{name} {clock} insertion {clock_figures['insertion']:.1f} ps (at most {args.insertion:g})")
            verdict(clock_figures["skew"] <= args.skew,
                    f"{name} {clock} skew {clock_figures['skew']:.1f} ps over "
                    f"{clock_figures['flops']} flops and {clock_figures['macro_pins']} macro pins "
                    f"(at most {args.skew:g})")
            offset, pin = figures["ports"][clock]
            verdict(offset <= args.port,
                    f"{name} {clock} port registers within {offset:.1f} ps of the mean, worst {pin} "
                    f"(at most {args.port:g})")
        cells = figures["cells"]
        verdict(cells["hold_pct"] < args.hold_pct,
                f"{name} hold buffers {cells['hold_pct']:.2f}% of cell area (under {args.hold_pct:g}%)")
        verdict(cells["slvt_pct"] <= args.slvt_pct,
                f"{name} SLVT {cells['slvt_pct']:.1f}% of {cells['cells']} cells (at most {args.slvt_pct:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
