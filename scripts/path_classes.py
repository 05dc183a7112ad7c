#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter

CLASSES = [
    ("rate_read", "Rate-bank read into the trellis input flops"),
    ("bank_grant", "Bank address and grant into the rate banks"),
    ("products", "Lambda-rate products and squares"),
    ("acs", "Trellis add, compare and select"),
    ("broadcast", "Corner-stage broadcast to the far lanes"),
    ("kernel", "Kernel"),
    ("residual", "Residual ports"),
    ("decision", "Decision ports"),
    ("levels", "Level ports"),
    ("coefficients", "Coefficient ports"),
    ("ring", "Ring ports"),
    ("flop_macro", "Flop to macro"),
    ("macro_flop", "Macro to flop or macro"),
    ("scan_links", "Scan chain links (SI pins)"),
    ("reset_bounds", "Reset bounds, rst_n to the valid outputs"),
]
# Classes with no hold relation, timed at SS alone
SETUP_ONLY = {"reset_bounds"}
CORNERS = {"SS": "max", "FF": "min"}
OUTPUTS = [
    ("decision", "Decision outputs"),
    ("levels", "Level outputs"),
    ("coefficients", "Coefficient outputs"),
    ("ring", "Ring outputs"),
]

LINE = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)(?:([v^])\s+)?(\S.*?)\s*$")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")


class Fault(Exception):
    pass


def parse_report(path, label):
    """The paths of one report_checks text, with their launch lines."""
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    paths = []
    for block in re.split(r"(?m)^(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            if block.strip() and "No paths found" not in block:
                raise Fault(f"{label}: text outside a path")
            continue
        lines = block.splitlines()
        head = {}
        for line in lines:
            match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)", line)
            if match and match.group(1) not in head:
                head[match.group(1)] = match.group(2)
        for key in ("Startpoint", "Endpoint", "Path Type"):
            if key not in head:
                raise Fault(f"{label}: a path without {key}")
        try:
            first = next(index for index, line in enumerate(lines) if line.startswith("-----"))
            arrival = next(index for index, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        except StopIteration:
            raise Fault(f"{label}: a path without a data arrival time") from None
        points = []
        for line in lines[first + 1:arrival]:
            if not line.strip():
                continue
            match = LINE.match(line)
            if not match:
                raise Fault(f"{label}: line not understood: {line.strip()}")
            numbers = [float(word) for word in match.group(1).split()]
            points.append({"numbers": numbers, "mark": match.group(2), "text": match.group(3), "line": line})
        slack = None
        for line in lines[arrival:]:
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
        if slack is None:
            raise Fault(f"{label}: a path without a slack")
        paths.append({"start": head["Startpoint"], "end": head["Endpoint"], "group": head.get("Path Group", ""),
                      "type": head["Path Type"], "points": points, "slack": slack, "lines": lines,
                      "first": first, "arrival": arrival})
    return paths


def launch_index(path):
    """Index of the point where the data path starts: the launching clock pin
    or the input external delay."""
    for index, point in enumerate(path["points"]):
        if point["text"].startswith("input external delay"):
            return index
    for index, point in enumerate(path["points"]):
        if point["text"].startswith(path["start"] + "/"):
            return index
    raise Fault(f"no launch point of {path['start']}")


def figures(path):
    """Cells on the data path, its delay and the share of it in wires. A line
    with three numbers is an input pin, whose delay is the wire's."""
    start = launch_index(path)
    origin = path["points"][start]["numbers"][-1]
    cells = 0
    wire = 0.0
    endpoint = None
    for point in path["points"][start + 1:]:
        numbers = point["numbers"]
        if len(numbers) == 3:
            wire += numbers[1]
            endpoint = point["text"].split()[0]
        elif len(numbers) == 5 and not point["text"].endswith("(in)"):
            cells += 1
    delay = path["points"][-1]["numbers"][-1] - origin
    if endpoint is None or delay <= 0:
        raise Fault(f"no data path to {path['end']}")
    return {"cells": cells, "wire": wire, "delay": delay, "share": wire / delay, "pin": endpoint}


def worst(results, corner, key):
    files = sorted(glob.glob(os.path.join(results, corner, f"{key}.*.pins.rpt")))
    if not files:
        raise Fault(f"no report {corner}/{key}.0.pins.rpt")
    found = []
    for name in files:
        label = os.path.relpath(name, results)
        paths = parse_report(name, label)
        if not paths:
            raise Fault(f"{label}: no path")
        found.extend((path, name) for path in paths)
    path, name = min(found, key=lambda item: item[0]["slack"])
    return path, name.replace(".pins.rpt", ".rpt")


def signoff_slacks(folder, corner):
    """Sign-off's slack at each endpoint pin, in ps, and its worst."""
    name = os.path.join(folder, corner, "sta.tsv")
    side = CORNERS[corner]
    slacks = {}
    overall = None
    with open(name, encoding="utf-8") as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                value = float(fields[4]) * 1000
                if fields[5] not in slacks or value < slacks[fields[5]][0]:
                    slacks[fields[5]] = (value, fields[6])
            elif fields[0] == "worst" and fields[1] == side:
                overall = float(fields[2]) * 1000
    if overall is None:
        raise Fault(f"{name}: no worst {side} slack")
    return slacks, overall


def excerpt(path, limit=25):
    """Start and end, the data path and the slack, cut in the middle when long."""
    start = launch_index(path)
    data = [point["line"].rstrip() for point in path["points"][start:]]
    arrival = path["lines"][path["arrival"]].rstrip()
    if len(data) + 4 > limit:
        keep = limit - 6
        data = data[:keep // 3] + ["    ..."] + data[-(keep - keep // 3):]
    slack = next(line.rstrip() for line in path["lines"] if SLACK.match(line))
    return [f"Startpoint: {path['start']}", f"Endpoint: {path['end']}"] + data + [arrival, slack]


def matching(paths, path):
    for other in paths:
        if other["start"] == path["start"] and other["end"] == path["end"]:
            return other
    return None


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def stricter_groups(results, corner):
    """Each output group's worst slack as timed and under the stricter
    reading, with its reference register's arrivals."""
    name = os.path.join(results, corner, "stricter.tsv")
    label = os.path.relpath(name, results)
    rows = {}
    with open(name, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[0] not in dict(OUTPUTS):
                raise Fault(f"{label}:{number}: line not understood")
            referenced = fields[2] != "-"
            rows.setdefault(fields[0], []).append({
                "port": fields[1], "reference": fields[2] if referenced else None,
                "late": float(fields[3]) if referenced else None, "early": float(fields[4]) if referenced else None,
                "slack": float(fields[5]), "stricter": float(fields[6])})
    groups = {}
    for key, _ in OUTPUTS:
        if key not in rows:
            raise Fault(f"{label}: no figures for the {key} outputs")
        references = {row["reference"] for row in rows[key] if row["reference"]}
        if len(references) != 1:
            raise Fault(f"{label}: the {key} outputs have {len(references)} reference registers, not one")
        reference = next(row for row in rows[key] if row["reference"])
        timed = min(row["slack"] for row in rows[key])
        report = os.path.join(results, corner, f"{key}.1.pins.rpt")
        if not os.path.exists(report):
            raise Fault(f"no report {corner}/{key}.1.pins.rpt")
        paths = parse_report(report, os.path.relpath(report, results))
        if not paths:
            raise Fault(f"{corner}/{key}.1.pins.rpt: no path")
        theirs = min(path["slack"] for path in paths)
        if abs(theirs - timed) > 0.01:
            raise Fault(f"{label}: the {key} outputs' worst slack {timed:+.4f} differs from the "
                        f"{theirs:+.4f} of {corner}/{key}.1.pins.rpt")
        groups[key] = {"reference": reference, "timed": timed,
                       "worst": min(rows[key], key=lambda row: row["stricter"]),
                       "referenced": min((row for row in rows[key] if row["reference"]),
                                         key=lambda row: row["stricter"])}
    return groups


def clock_levels(results, label):
    """Each level of the launch clock path to one sink: wire into the cell,
    the cell and the arrival after it."""
    name = os.path.join(results, "SS", f"clock_{label}.rpt")
    with open(os.path.join(results, "SS", f"clock_{label}.txt"), encoding="utf-8") as stream:
        facts = dict(line.split(" ", 1) for line in stream.read().splitlines())
    sink, arrival = facts["shown"].rsplit(" ", 1)
    paths = parse_report(name, os.path.relpath(name, results))
    if not paths:
        raise Fault(f"{name}: no path")
    levels = []
    wire = 0.0
    for point in paths[0]["points"]:
        numbers = point["numbers"]
        if point["text"].startswith(sink):
            levels.append(("sink", sink, "", numbers[1], 0.0, numbers[-1]))
            return levels, float(arrival), int(facts["sinks"])
        if len(numbers) == 3:
            wire += numbers[1]
        elif len(numbers) == 5:
            match = re.match(r"(\S+?)(?:/\S+)? \((\S+)\)", point["text"])
            if not match:
                raise Fault(f"{name}: line not understood: {point['text']}")
            levels.append((str(len(levels)), match.group(1), match.group(2), wire, numbers[3], numbers[-1]))
            wire = 0.0
    raise Fault(f"{name}: the clock path does not reach {sink}")


def main():
    parser = argparse.ArgumentParser(description="Tables and excerpts of the path classes.")
    parser.add_argument("results", help="folder written by scripts/path_classes.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's timing/func folder")
    parser.add_argument("--layout", required=True, help="final netlist, named in the text")
    parser.add_argument("--signoff-run", required=True, help="sign-off folder, named in the text")
    args = parser.parse_args()

    out = []
    out += ["Path classes", "============", "",
            f"Written by make path-classes from {args.layout} with the parasitics and reports of the "
            f"sign-off run in {args.signoff_run}. Setup is timed at SS and hold at FF, in ps. Wire share "
            "is the wire delay over the data path delay, clock-to-output included.", ""]

    signoff = {}
    signoff_reports = {}
    for corner, side in CORNERS.items():
        signoff[corner] = signoff_slacks(args.signoff, corner)
        report = os.path.join(args.signoff, corner, "setup.rpt" if side == "max" else "hold.rpt")
        signoff_reports[corner] = parse_report(report, os.path.relpath(report, args.signoff))

    found = {}
    for corner in CORNERS:
        rows = []
        for key, title in CLASSES:
            if key in SETUP_ONLY and CORNERS[corner] == "min":
                rows.append([title, "no hold relation", "", "", "", "``rst_n``", ""])
                continue
            path, text = worst(args.results, corner, key)
            numbers = figures(path)
            theirs = signoff[corner][0].get(numbers["pin"])
            found[key, corner] = (path, text)
            rows.append([title, f"{path['slack']:+.1f}", f"{theirs[0]:+.1f}" if theirs else "not listed",
                         str(numbers["cells"]), f"{100 * numbers['share']:.0f}%",
                         f"``{path['start']}``", f"``{numbers['pin']}``"])
        check = "Setup at SS" if CORNERS[corner] == "max" else "Hold at FF"
        out += [check, "-" * len(check), ""]
        out += table(["Class", "Slack", "Sign-off at endpoint", "Cells", "Wire share", "Startpoint", "Endpoint"],
                     rows)

    out += ["Output groups under the stricter reading", "----------------------------------------", "",
            "The timer counts an output's -max delay from its reference register's late clock arrival and "
            "its -min delay from the early one, the kinder arrival for either check. The stricter reading "
            "takes the other arrival, the early one for setup and the late one for hold, so every path "
            "that counts from the register loses the difference. No credit is taken for a clock path "
            "that the register shares with the launching flop. Paths under a reset bound take no "
            "reference arrival and keep their slack. The constraints pick each clock's reference register "
            "in the session, nearest the mean at that corner alone, so SS and FF can take different "
            "registers.", ""]
    groups = {corner: stricter_groups(args.results, corner) for corner in CORNERS}
    rows = []
    unreferenced = []
    failing = []
    for key, title in OUTPUTS:
        for corner, side in CORNERS.items():
            group = groups[corner][key]
            reference = group["reference"]
            worst_row = group["worst"]
            check = "setup at SS" if side == "max" else "hold at FF"
            if worst_row["stricter"] < 0:
                failing.append(f"{title.lower()} ({check}, {worst_row['stricter']:+.1f} ps)")
            if not worst_row["reference"]:
                unreferenced.append(f"* {title.lower()}, {check}: {group['referenced']['stricter']:+.1f} ps at "
                                    f"``{group['referenced']['port']}``")
            rows.append([title, check, f"{reference['late']:.1f}", f"{reference['early']:.1f}",
                         f"{reference['late'] - reference['early']:.1f}", f"{group['timed']:+.1f}",
                         f"{worst_row['stricter']:+.1f}",
                         f"``{worst_row['port']}``" + ("" if worst_row["reference"] else " (no reference)")])
    out += table(["Group", "Check", "Late arrival", "Early arrival", "Difference", "Slack as timed",
                  "Slack, stricter reading", "Worst endpoint, stricter reading"], rows)
    if unreferenced:
        out += ["Where a group's worst path takes no reference arrival, its worst path from the register "
                "reads as follows under the stricter reading:", ""] + unreferenced + [""]
    out += ["Reference registers (clock pins):", ""]
    for corner in CORNERS:
        users = {}
        for key, _ in OUTPUTS:
            users.setdefault(groups[corner][key]["reference"]["reference"], []).append(key)
        for pin, keys in users.items():
            keys = [dict(OUTPUTS)[key].lower().removesuffix(" outputs") for key in keys]
            named = keys[0] if len(keys) == 1 else ", ".join(keys[:-1]) + " and " + keys[-1]
            out.append(f"* {corner}: ``{pin}``, for the {named} outputs")
    out.append("")
    if failing:
        out.append("Under the stricter reading these groups would miss their budget or hold: " + ", ".join(failing) + ".")
    else:
        out.append("No output group would miss its budget under the stricter reading.")
    out.append("")

    out += ["Overall worst path", "------------------", ""]
    for corner in CORNERS:
        path, _ = worst(args.results, corner, "overall")
        numbers = figures(path)
        theirs = signoff[corner][1]
        reported = min(signoff_reports[corner], key=lambda item: item["slack"]) if signoff_reports[corner] else None
        out.append(f"* {corner}: {path['slack']:+.2f} ps from ``{path['start']}`` to ``{numbers['pin']}``; "
                   f"sign-off's worst {theirs:+.2f} ps, difference {path['slack'] - theirs:+.2f} ps"
                   + (f"; its report's worst path runs from ``{reported['start']}`` to ``{reported['end']}``"
                      if reported else "") + ".")
    out.append("")

    name = os.path.join(args.results, "FF", "hold_buffers.tsv")
    with open(name, encoding="utf-8") as stream:
        buffers = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    if not buffers or any(len(fields) != 6 for fields in buffers):
        raise Fault(f"{name}: missing or not understood")
    counts = Counter(fields[2] for fields in buffers)
    masters = Counter((fields[2], fields[1]) for fields in buffers)
    titles = dict(CLASSES) | {"other": "Other flop to flop", "untimed": "No timed path"}
    rows = []
    for key in [key for key, _ in CLASSES] + ["other", "untimed"]:
        if counts[key]:
            kinds = ", ".join(f"{count} {master}" for (group, master), count in sorted(masters.items())
                              if group == key)
            slacks = [float(fields[5]) for fields in buffers if fields[2] == key and fields[5] != "-"]
            rows.append([titles[key], str(counts[key]), kinds, f"{min(slacks):+.1f}" if slacks else "-"])
    rows.append(["All", str(len(buffers)), "", ""])
    out += ["Hold buffers by class", "---------------------", "",
            "Each buffer goes with the worst hold path through it at FF, and that path with the first class "
            "above that holds both of its ends.", ""]
    out += table(["Class", "Buffers", "Cells", "Worst hold slack through them"], rows)

    out += ["Clock insertion at SS", "---------------------", ""]
    chains = {}
    for label in ("latest", "earliest"):
        levels, arrival, sinks = clock_levels(args.results, label)
        chains[label] = [level[1] for level in levels]
        wire = sum(level[3] for level in levels)
        cell = sum(level[4] for level in levels)
        out.append(f"The {label} of {sinks} clk sinks, ``{levels[-1][1]}``, at {arrival:.1f} ps late "
                   f"(wire {wire:.1f} ps, cells and source {cell:.1f} ps):")
        out.append("")
        out += table(["Level", "Instance", "Cell", "Wire in (ps)", "Cell (ps)", "Arrival (ps)"],
                     [[level[0], f"``{level[1]}``", level[2], f"{level[3]:.1f}", f"{level[4]:.1f}",
                       f"{level[5]:.1f}"] for level in levels])
    shared = 0
    for one, two in zip(chains["latest"], chains["earliest"]):
        if one != two:
            break
        shared += 1
    out += [f"Both paths share their first {shared} points.", ""]

    out += ["Worst path of each class", "------------------------", ""]
    for key, title in CLASSES:
        for corner in CORNERS:
            if (key, corner) not in found:
                continue
            path, text = found[key, corner]
            theirs = matching(signoff_reports[corner], path)
            source = "sign-off's report, ns" if theirs else "this run, ps"
            lines = excerpt(theirs) if theirs else excerpt(matching(parse_report(text, text), path) or path)
            check = "setup SS" if CORNERS[corner] == "max" else "hold FF"
            out += [f"{title}, {check} ({source})::", ""] + [f"   {line}" for line in lines] + [""]
    print("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError, KeyError, ValueError) as fault:
        print(f"path_classes: {fault}", file=sys.stderr)
        sys.exit(1)
