#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

SKIP = 8                 # records before the bench's throughput interval, as test_workload counts
EDGE_OFFSET = 0.25       # periods after the clk edge, clear of the edge and of the bench's drive


class Fault(Exception):
    pass


# WINDOW
def read_monitor(path):
    records = []
    summary = None
    figure = None
    bench_lines = []
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("window: record"):
                match = re.fullmatch(r"window: record (\d+) at ([0-9.]+) ns", line)
                if not match or int(match.group(1)) != len(records) + 1:
                    raise Fault(f"{path}: record line not understood: {line}")
                records.append(float(match.group(2)))
            elif line.startswith("window: "):
                match = re.fullmatch(r"window: (\d+) records, (\d+) residual beats, last beat at ([0-9.]+) ns, "
                                     r"end at ([0-9.]+) ns", line)
                if not match:
                    raise Fault(f"{path}: summary line not understood: {line}")
                summary = {"records": int(match.group(1)), "beats": int(match.group(2)),
                           "last_beat_ns": float(match.group(3)), "end_ns": float(match.group(4))}
            else:
                if line.startswith("FIGURE cycles_per_block "):
                    figure = float(line.split()[2])
                if not line.startswith("- "):
                    bench_lines.append(line)
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        raise Fault(f"{path}: the bench did not end with BENCH PASS")
    if summary is None:
        raise Fault(f"{path}: no summary line from the monitor")
    if summary["records"] != len(records):
        raise Fault(f"{path}: {len(records)} record lines, the summary says {summary['records']}")
    if figure is None:
        raise Fault(f"{path}: no FIGURE cycles_per_block")
    if len(records) < SKIP + 2:
        raise Fault(f"{path}: {len(records)} records, too few for a window")
    return records, summary, figure


def window(args):
    with open(args.design, encoding="utf-8") as stream:
        design = json.load(stream)
    period = float(design["clocks"][0]["period_ns"])
    plusargs = [entry for entry in design["bench"]["plusargs"] if "+test=workload" in entry.split()]
    if len(plusargs) != 1:
        raise Fault(f"{args.design}: {len(plusargs)} workload runs, not one")
    run = ",".join(word.lstrip("+") for word in plusargs[0].split())

    records, summary, figure = read_monitor(args.log)
    start, end = records[SKIP], records[-1]
    blocks = len(records) - 1 - SKIP
    cycles = (end - start) / period
    if abs(cycles - round(cycles)) > 1e-6:
        raise Fault(f"records at {start} and {end} ns are not a whole number of {period} ns periods apart")
    cycles = round(cycles)
    if abs(cycles / blocks - figure) > 0.005:
        raise Fault(f"{cycles} cycles for {blocks} blocks is not the bench's {figure:.2f} a block")

    from_ns = start + EDGE_OFFSET * period
    to_ns = end + EDGE_OFFSET * period
    drain = (end - summary["last_beat_ns"]) / period
    print(f"""# The workload run at the sustained rate: from the clk edge of its decision
# record {SKIP + 1} to that of its last ({len(records)}), the interval over which the bench
# measures cycles per block. That is {blocks} blocks in {cycles} cycles ({cycles / blocks:.2f} a block)
# of a run of {summary['end_ns']:.2f} ns. The last residual beat is taken {drain:.0f} cycles
# before the window ends. Both bounds lie a quarter period after their edge,
# clear of the edge and of the bench's drive, so the window holds exactly
# {cycles} cycles. Written by scripts/pipe_window.py (make pipe-window) from the
# record times of the same run in the simulator, taken by tb/rdoq_pipe_window_tb.sv
# at the top's ports.
include = "{args.configuration}"

[power]
workload = "{run}"
from_ns = {from_ns:.3f}
to_ns = {to_ns:.3f}""")


# SUMMARY
def read_corner(path):
    figures = {}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            match = re.fullmatch(r"(total|internal|switching|leakage|macros, all parts|standard cells)\s+([-0-9.]+)",
                                 line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    missing = {"total", "leakage", "macros, all parts", "standard cells"} - figures.keys()
    if missing:
        raise Fault(f"{path}: no {', '.join(sorted(missing))}")
    return figures


def read_run(folder):
    with open(os.path.join(folder, "report.json"), encoding="utf-8") as stream:
        report = json.load(stream)
    checks = report["checks"]
    for name in ("power", "ir"):
        if name not in checks or checks[name]["status"] != "pass":
            raise Fault(f"{folder}: the {name} check did not pass")
    drops = {}
    for item in checks["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if set(drops) != {"VDD", "VSS"}:
        raise Fault(f"{folder}: the ir check gives no drop of VDD and VSS")
    total = next((item["text"] for item in checks["power"]["items"] if item["name"] == "total"), "")
    return report["figures"], drops, total


def locked_mw(limits, instances):
    with open(limits, "rb") as stream:
        locked = tomllib.load(stream)["power"]["macro_mw"]
    total = 0.0
    with open(instances, encoding="utf-8") as stream:
        next(stream)
        for line in stream:
            cell = line.split("\t")[1]
            total += locked.get(cell, 0.0)
    return total


def figures_of(signoff, reports, limits):
    figures, drops, total_text = read_run(signoff)
    corners = {corner: read_corner(os.path.join(reports, f"power_{corner}.txt")) for corner in ("TT", "SS")}
    locked = locked_mw(limits, os.path.join(signoff, "power", "instances.tsv"))
    values = [
        figures["power_mw"],
        figures["macro_power_mw"],
        figures["power_mw"] - figures["macro_power_mw"],
        figures["leakage_power_mw"],
        corners["TT"]["total"] + locked,
        corners["SS"]["total"] + locked,
        corners["SS"]["total"],
        corners["SS"]["leakage"],
        drops["VDD"],
        drops["VSS"],
    ]
    return values, locked, total_text


LABELS = [
    "TT power_mw (sign-off)",
    "TT macro_power_mw (sign-off)",
    "TT standard cells (sign-off)",
    "TT leakage_power_mw (sign-off)",
    "TT total, own session, with locked macros",
    "SS 100 C total, own session, with locked macros",
    "SS 100 C total, own session, before locked macros",
    "SS 100 C leakage, own session",
    "static drop VDD %, sign-off, at this power",
    "static drop VSS %, sign-off, at this power",
]


def summary(args):
    with open(args.configuration, "rb") as stream:
        power = tomllib.load(stream)["power"]
    window_values, locked, total_text = figures_of(args.signoff, args.reports, args.limits)
    print(f"Power over the window of {args.configuration}, from the run in {args.signoff}")
    print(f"and the corner sessions in {args.reports}")
    print(f"power check: {total_text}")
    print(f"window: {power['from_ns']:.3f} to {power['to_ns']:.3f} ns; locked macro figures {locked:.3f} mW")
    try:
        whole_values = figures_of(args.whole, args.whole_reports, args.limits)[0]
        print(f"whole workload: the run in {args.whole} and the sessions in {args.whole_reports}")
    except (Fault, OSError, KeyError) as error:
        whole_values = [None] * len(LABELS)
        print(f"whole workload: not shown ({error})")
    print()
    print(f"{'':50s} {'window':>10s} {'whole':>10s}")
    for label, value, other in zip(LABELS, window_values, whole_values):
        print(f"{label:50s} {value:10.3f} {'' if other is None else f'{other:.3f}':>10s}")


def main():
    parser = argparse.ArgumentParser(description="The workload's sustained-rate window, and power over it.")
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("window", help="write the study configuration from a monitored workload run")
    making.add_argument("log", help="log of the bench run with tb/rdoq_pipe_window_tb.sv")
    making.add_argument("--design", required=True, help="the configuration's design file")
    making.add_argument("--configuration", required=True, help="the sign-off configuration to include")
    reading = commands.add_parser("summary", help="figures of a study run beside the whole workload's")
    reading.add_argument("--configuration", required=True, help="the study configuration")
    reading.add_argument("--signoff", required=True, help="the study run's sign-off folder")
    reading.add_argument("--whole", required=True, help="the sign-off folder of the whole workload")
    reading.add_argument("--reports", required=True, help="folder of the corner sessions' power_TT.txt and power_SS.txt")
    reading.add_argument("--whole-reports", required=True, help="the same for the whole workload")
    reading.add_argument("--limits", required=True, help="limits with [power.macro_mw]")
    args = parser.parse_args()
    try:
        window(args) if args.command == "window" else summary(args)
    except (Fault, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"FAIL pipe_window: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
