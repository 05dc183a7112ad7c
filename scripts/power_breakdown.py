#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict, deque

LANE = r"gen_lane\[\d+\]\.u_lane\."
UNITS = [
    ("front", "Front end", r"u_front\."),
    ("row", "Row pass", LANE + r"u_transform\.u_row_pass\."),
    ("column", "Column pass", LANE + r"u_transform\.u_col_pass\."),
    ("kernel", "Transform kernel", LANE + r"u_transform\.u_kernel\."),
    ("quant", "Quantizer", LANE + r"u_transform\.u_quant\."),
    ("context", "Context", LANE + r"u_context\."),
    ("trellis", "Trellis", LANE + r"u_trellis\."),
    ("buffers", "Transpose and coefficient buffers", LANE + r"u_(?:transpose|coefbuf)\."),
    ("scan", "Scan tables", LANE + r"u_scan\."),
    ("rate", "Rate crossbar and rate banks", r"u_xbar_[ab]\."),
    ("compare", "Comparator", r"u_compare\."),
    ("output", "Output", r"u_output\."),
    ("ring", "Ring", r"u_ring\."),
    ("config", "Configuration", r"u_config\."),
    ("corner", "Corner stage", r"lane_"),
    ("other", "Other", None),
]
UNIT_TITLES = {key: title for key, title, _ in UNITS}
UNIT_PATTERNS = [(key, re.compile(pattern)) for key, _, pattern in UNITS if pattern]

# Register outputs are QN pins, so a register is set for 1 - P(QN); macro
# enables are read from their pins.
WORK_SIGNALS = [
    ("front", "beat_valid", "a residual beat taken", r"u_front\.beat_valid\$\S*\.QN", "register"),
    ("corner", "lane_beat_valid[i]", "a beat sent on to lane i", r"lane_beat_valid\[\d+\]\$\S*\.QN", "register"),
    ("row", "slot_busy[s]", "block slot s filling or in the kernel (each slot apart)",
     LANE + r"u_transform\.u_row_pass\.slot_busy\[\d+\]\$\S*\.QN", "register"),
    ("kernel", "valid0", "a vector in the kernel's input stage", LANE + r"u_transform\.u_kernel\.valid0\$\S*\.QN",
     "register"),
    ("column", "active", "a block's column pass under way", LANE + r"u_transform\.u_col_pass\.active\$\S*\.QN",
     "register"),
    ("quant", "writing", "a level word written", LANE + r"u_transform\.u_quant\.writing\$\S*\.QN", "register"),
    ("context", "walk_active", "a block's scan walk under way", LANE + r"u_context\.walk_active\$\S*\.QN",
     "register"),
    ("trellis", "in_valid", "a coefficient entering the trellis", LANE + r"u_trellis\.in_valid\$\S*\.QN",
     "register"),
    ("scan", "ce_in", "scan table enabled", LANE + r"u_scan\.u_macro\.ce_in", "pin"),
    ("buffers", "wen_in", "transpose or coefficient buffer written",
     LANE + r"u_(?:transpose|coefbuf)\.u_macro\.wen_in", "pin"),
    ("buffers", "ren_in", "transpose or coefficient buffer read",
     LANE + r"u_(?:transpose|coefbuf)\.u_macro\.ren_in", "pin"),
    ("rate", "ce_in", "rate bank enabled", r"u_xbar_[ab]\.u_bank\d+\.u_macro\.ce_in", "pin"),
    ("compare", "dec_valid", "a decision record offered", r"u_compare\.dec_valid\$\S*\.QN", "register"),
    ("output", "active", "a winning block being sent", r"u_output\.active\$\S*\.QN", "register"),
    ("ring", "busy", "a ring frame held", r"u_ring\.busy\$\S*\.QN", "register"),
    ("config", "op_pending", "a ring operation held", r"u_config\.op_pending\$\S*\.QN", "register"),
]

CLOCK_PORTS = ["clk", "ring_clk"]
FLOP = re.compile(r"^(?:SDF|DFF|DHL|DLL|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(?:BUF|INV|CKINV|HB\d)")
LOGIC = re.compile(r"^(?:INV|BUF|CKINVDC|HB\d|TIEHI|TIELO|NAND\d|NOR\d|AND\d|OR\d|XNOR\d|XOR\d|MAJI?x|MAJx|FA|HA|"
                   r"AOI\d|OAI\d|AO\d|OA\d|A2O1A1I?|A2O1A1O1I|O2A1O1I?)")
PHYSICAL = re.compile(r"^(?:FILLER|DECAP|TAPCELL)")
HOLD = re.compile(r"^hold\d+$")
CLOCK_BUFFER_NAME = re.compile(r"^clkbuf_")
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
TOLERANCE_MW = 0.1
CLASSES = [
    ("clock", "Clock tree buffers and wire"),
    ("gate", "Clock gates"),
    ("flop", "Flops"),
    ("hold", "Hold buffers"),
    ("data", "Data path"),
    ("physical", "Fill, decap and tap cells"),
]


class Fault(Exception):
    pass


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def mw(value):
    return f"{value * 1e3:.3f}"


def unit_of_name(name):
    for key, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return key
    return None


# INPUTS
def read_lefs(paths):
    pins = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path, encoding="utf-8") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1].lower()
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not pins:
        raise Fault("no cell in the LEF files")
    return pins, blocks


def read_netlist(path, lef_pins):
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text.split(";")
    if not body[-1].strip() == "endmodule":
        raise Fault(f"{path}: no endmodule at the end")
    cells = {}
    connections = {}
    ports = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
    for statement in body[:-1]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "module":
            continue
        if words[0] in ("input", "output"):
            match = re.match(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not match:
                raise Fault(f"{path}: port not understood: {statement[:80]}")
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] == "wire":
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) not in lef_pins:
            raise Fault(f"{path}: statement not understood: {statement[:80]}")
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        if connection.sub("", pins).replace(",", "").strip():
            raise Fault(f"{path}: connections of {name} not understood")
        pairs = []
        for pin, net in connection.findall(pins):
            if net.startswith("{"):
                nets = [item.strip().lstrip("\\").strip() for item in net[1:-1].split(",")]
                pairs += [(f"{pin}[{len(nets) - 1 - index}]", item) for index, item in enumerate(nets) if item]
            elif net:
                pairs.append((pin, net.lstrip("\\").strip()))
        for pin, _ in pairs:
            if pin not in lef_pins[cell]:
                raise Fault(f"{path}: {name} connects {pin}, which {cell} does not have")
        cells[name] = cell
        connections[name] = pairs
    if not cells or not ports:
        raise Fault(f"{path}: no instances or ports")
    return cells, connections, ports


def read_instances(path):
    with open(path, encoding="utf-8") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Fault(f"{path}: header not understood")
        rows = {}
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Fault(f"{path}:{number}: line not understood")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Fault(f"{path}:{number}: a figure not understood") from None
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Fault(f"{path}:{number}: parts do not add up to the total")
            if fields[0] in rows:
                raise Fault(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Fault(f"{path}: no instances")
    return rows


def read_activity(path):
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applier = False
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith('set "::so::activity('):
                match = setting.match(line)
                if applier or not match:
                    raise Fault(f"{path}:{number}: line not understood: {line[:80]}")
                try:
                    activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)),
                                                                         float(match.group(3)))
                except ValueError:
                    raise Fault(f"{path}:{number}: line not understood: {line[:80]}") from None
            elif line.startswith("foreach ") and "::so::activity" not in line and not applier:
                applier = True
            elif not applier and line.strip():
                raise Fault(f"{path}:{number}: line not understood: {line[:80]}")
    if not activity:
        raise Fault(f"{path}: no activity")
    return activity


def rate(activity, key):
    if key not in activity:
        raise Fault(f"no activity for {key}")
    return activity[key]


# CONNECTIVITY
def build_graph(cells, connections, ports, lef_pins):
    driver = {}
    sinks = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = (None, port)
    for name, pairs in connections.items():
        for pin, net in pairs:
            direction = lef_pins[cells[name]][pin]
            if direction == "output":
                if net in driver:
                    raise Fault(f"net {net} has two drivers")
                driver[net] = (name, pin)
            elif direction == "input":
                sinks[net].append((name, pin))
            else:
                raise Fault(f"{name}/{pin}: direction {direction} not expected")
    return driver, sinks


def clock_pins(cell, blocks):
    if cell in blocks:
        return MACRO_CLOCK_PINS
    return {"CLK"}


def trace_clocks(cells, connections, driver, sinks, blocks):
    """Every cell on the clock nets, each with its root port and nearest
    gate, and every register clock pin reached."""
    tree = {}
    gates = {}
    registers = {}
    outputs = {name: [net for pin, net in pairs if driver.get(net, (None, None))[0] == name]
               for name, pairs in connections.items()}
    queue = deque((port, port, None) for port in CLOCK_PORTS)
    seen = set()
    while queue:
        net, root, gate = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in sinks.get(net, []):
            cell = cells[name]
            if GATE.match(cell) and pin == "CLK":
                gates[name] = (root, gate)
                queue.extend((out, root, name) for out in outputs[name])
            elif FLOP.match(cell) and pin == "CLK" or cell in blocks and pin in MACRO_CLOCK_PINS:
                registers.setdefault(name, (root, gate))
            elif BUFFER.match(cell) and len(connections[name]) == 2:
                tree[name] = (root, gate)
                queue.extend((out, root, gate) for out in outputs[name])
            else:
                raise Fault(f"clock net {net} reaches {name}/{pin} ({cell})")
    if not registers:
        raise Fault("no register reached from the clock ports")
    return tree, gates, registers


def classify(name, cell, tree, blocks):
    if cell in blocks:
        return "macro"
    if GATE.match(cell):
        return "gate"
    if FLOP.match(cell):
        return "flop"
    if name in tree:
        return "clock"
    if CLOCK_BUFFER_NAME.match(name):
        raise Fault(f"{name} ({cell}) is named as a clock buffer but is on no clock net")
    if HOLD.match(name):
        return "hold"
    if LOGIC.match(cell):
        return "data"
    raise Fault(f"cannot classify {name} ({cell})")


def assign_units(cells, connections, driver, sinks, classes, lef_pins, blocks):
    """Named cells take their unit from the name. Flat logic takes the unit of
    the nearest register, clock gate or macro input that it drives, found by
    a breadth-first walk backwards from all of them at once; cells that reach
    none take the unit of the nearest register that drives them."""
    units = {}
    for name, cls in classes.items():
        unit = unit_of_name(name)
        if cls in ("flop", "gate", "macro"):
            units[name] = unit or "other"
        elif unit:
            units[name] = unit
    walkable = {name for name, cls in classes.items() if cls in ("data", "hold") and name not in units}
    registers = sorted(name for name, cls in classes.items() if cls in ("flop", "gate", "macro"))

    queue = deque()
    for name in registers:
        skip = clock_pins(cells[name], blocks)
        for pin, net in connections[name]:
            if pin not in skip and lef_pins[cells[name]][pin] == "input":
                queue.append((net, units[name]))
    while queue:
        net, unit = queue.popleft()
        source = driver.get(net, (None, None))[0]
        if source in walkable and source not in units:
            units[source] = unit
            for pin, inner in connections[source]:
                if lef_pins[cells[source]][pin] == "input":
                    queue.append((inner, unit))
    backward = len([name for name in walkable if name in units])

    queue = deque()
    for name in registers:
        for pin, net in connections[name]:
            if lef_pins[cells[name]][pin] == "output":
                queue.append((net, units[name]))
    while queue:
        net, unit = queue.popleft()
        for sink, _ in sinks.get(net, []):
            if sink in walkable and sink not in units:
                units[sink] = unit
                for pin, inner in connections[sink]:
                    if lef_pins[cells[sink]][pin] == "output":
                        queue.append((inner, unit))
    forward = len([name for name in walkable if name in units]) - backward
    left = 0
    for name in walkable:
        if name not in units:
            units[name] = "other"
            left += 1
    return units, backward, forward, left


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, unit and clock gate.")
    parser.add_argument("signoff", help="sign-off output folder (report.json, power/, activity/)")
    parser.add_argument("netlist", help="final Verilog netlist of the layout that sign-off read")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--limits", required=True, help="sign-off limits with [power.macro_mw]")
    parser.add_argument("--corner", action="append", default=[], help="report of scripts/power_corner.tcl")
    args = parser.parse_args()

    with open(os.path.join(args.signoff, "report.json"), encoding="utf-8") as stream:
        figures = json.load(stream)["figures"]
    with open(args.limits, "rb") as stream:
        locked = tomllib.load(stream)["power"]["macro_mw"]
    lef_pins, blocks = read_lefs(args.lef)
    cells, connections, ports = read_netlist(args.netlist, lef_pins)
    rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    driver, sinks = build_graph(cells, connections, ports, lef_pins)
    tree, gates, registers = trace_clocks(cells, connections, driver, sinks, blocks)

    # Classes and sums
    for name in cells:
        if name not in rows:
            raise Fault(f"{name} of the netlist has no power")
        if rows[name][0] != cells[name]:
            raise Fault(f"{name} is {cells[name]} in the netlist and {rows[name][0]} in the power table")
    classes = {}
    physical = 0
    for name, (cell, values) in rows.items():
        if name in cells:
            classes[name] = classify(name, cell, tree, blocks)
        elif PHYSICAL.match(cell):
            classes[name] = "physical"
            physical += 1
        else:
            raise Fault(f"{name} ({cell}) of the power table is not in the netlist")
    for name, cls in classes.items():
        if cls in ("flop", "macro") and name not in registers or cls == "gate" and name not in gates:
            raise Fault(f"the clock ports do not reach the clock pin of {name} ({cells[name]})")

    def total(names, index=3):
        return sum(rows[name][1][index] for name in names)

    members = defaultdict(list)
    for name, cls in classes.items():
        members[cls].append(name)
    macro_locked = {name: locked[cells[name]] * 1e-3 for name in members["macro"]}

    # Sums against sign-off
    parts = [sum(values[index] for _, values in rows.values()) for index in range(4)]
    logic = sum(total(members[cls]) for cls, _ in CLASSES)
    macro_liberty = total(members["macro"])
    checks = [
        ("internal_power_mw", parts[0]),
        ("switching_power_mw", parts[1]),
        ("leakage_power_mw", parts[2]),
        ("power_mw", parts[3] + sum(macro_locked.values())),
        ("macro_power_mw", macro_liberty + sum(macro_locked.values())),
        ("clock_power_mw", total(members["clock"]) + total(members["gate"])),
        ("sequential_power_mw", total(members["flop"])),
        ("combinational_power_mw", total(members["data"]) + total(members["hold"]) + total(members["physical"])),
    ]
    failed = []
    check_rows = []
    for key, ours in checks:
        if key not in figures:
            raise Fault(f"report.json has no {key}")
        difference = ours * 1e3 - figures[key]
        shown = f"{difference:+.4f}".replace("-0.0000", "+0.0000")
        check_rows.append([f"``{key}``", f"{figures[key]:.3f}", mw(ours), shown])
        if abs(difference) > TOLERANCE_MW:
            failed.append(f"{key}: sign-off {figures[key]:.3f} mW, sum {ours * 1e3:.3f} mW")
    if abs((logic - (figures["power_mw"] - figures["macro_power_mw"]) * 1e-3) * 1e3) > TOLERANCE_MW:
        failed.append("standard cells do not add up to power_mw - macro_power_mw")

    units, backward, forward, left = assign_units(cells, connections, driver, sinks, classes, lef_pins, blocks)

    clk_rate = rate(activity, "clk")[0]
    out = ["Power by class, unit and clock gate", "===================================", "",
           f"Written by scripts/power_breakdown.py from the sign-off run in {args.signoff} (report.json, "
           f"power/instances.tsv at TT, activity/activity.tcl) and the netlist {args.netlist}. The activity "
           f"is the one that sign-off's power check read (the whole workload run, or the window that the "
           f"configuration gives), in which clk makes {clk_rate:.6g} transitions a second and ring_clk "
           f"{rate(activity, 'ring_clk')[0]:.6g}. Figures in mW.", ""]

    out += ["Sums against sign-off", "---------------------", "",
            "Each figure of report.json against the sum of the power table. The locked macro figures "
            f"of the limits ({', '.join(f'{cell} {value} mW' for cell, value in locked.items())} a macro) "
            "are added to ``power_mw`` and ``macro_power_mw`` as sign-off adds them. Clock is the clock "
            "tree and the clock gates, sequential the flops, and combinational the rest of the standard "
            "cells.", ""]
    out += table(["Figure", "Sign-off", "Sum here", "Difference"], check_rows)

    # By class
    rows_a = []
    for cls, title in CLASSES:
        names = members[cls]
        rows_a.append([title, str(len(names))] + [mw(total(names, index)) for index in range(4)])
    rows_a.append(["Standard cells", str(sum(len(members[cls]) for cls, _ in CLASSES))]
                  + [mw(sum(total(members[cls], index) for cls, _ in CLASSES)) for index in range(4)])
    rows_a.append(["Macros, Liberty", str(len(members["macro"]))]
                  + [mw(total(members["macro"], index)) for index in range(4)])
    locked_sum = sum(macro_locked.values())
    rows_a.append(["Macros, locked figures", str(len(members["macro"])), mw(locked_sum), "", "", mw(locked_sum)])
    rows_a.append(["All", str(len(rows))] + [mw(parts[index] + (locked_sum if index in (0, 3) else 0))
                                           for index in range(4)])
    out += ["Power by class", "--------------", "",
            f"Clock tree cells are every buffer and inverter on the nets from the clk and ring_clk ports "
            f"to the register clock pins ({len(members['clock'])} cells); their switching power is that of "
            "the clock wires they drive. Hold buffers are the repair's ``hold*`` instances. The locked "
            "macro figures are counted as internal power.", ""]
    out += table(["Class", "Cells", "Internal", "Switching", "Leakage", "Total"], rows_a)

    # By unit
    per_unit = defaultdict(lambda: defaultdict(list))
    for name, unit in units.items():
        per_unit[unit][classes[name]].append(name)
    rows_b = []
    unit_total = 0.0
    for key, title, _ in UNITS:
        groups = per_unit[key]
        values = [total(groups[cls]) for cls in ("flop", "data", "hold", "gate")]
        unit_total += sum(values)
        rows_b.append([title, str(len(groups["flop"])), mw(values[0]), str(len(groups["data"])), mw(values[1]),
                       str(len(groups["hold"])), mw(values[2]), mw(values[3]), mw(sum(values))])
    rows_b.sort(key=lambda row: -float(row[-1]))
    expected = sum(total(members[cls]) for cls in ("flop", "data", "hold", "gate"))
    if abs(unit_total - expected) * 1e3 > 1e-6:
        failed.append("units do not add up to their classes")
    rows_b.append(["All units", str(len(members["flop"])), mw(total(members["flop"])), str(len(members["data"])),
                   mw(total(members["data"])), str(len(members["hold"])), mw(total(members["hold"])),
                   mw(total(members["gate"])), mw(expected)])
    macro_rows = []
    for key, title, _ in UNITS:
        names = per_unit[key]["macro"]
        if names:
            macro_rows.append([title, str(len(names)), mw(total(names)),
                               mw(sum(macro_locked[name] for name in names))])
    out += ["Power by unit", "-------------", "",
            "Flops and clock gates take the unit of their hierarchical names. Logic and repair cells are "
            "flat, so each takes the unit of the nearest register, clock gate or macro input that its "
            "output reaches, by a breadth-first walk backwards from all of them at once in which the first "
            "unit to reach a cell wins; scan and scan-enable inputs count as inputs. "
            f"The walk placed {backward} cells. The {forward} cells that reach no register (the logic in front "
            "of the output ports) take the unit of the nearest register that drives them, and the "
            f"{left} cells that neither walk reached are Other. Other also holds the lanes' own output registers, "
            "the column returns and the reset synchronizers. The clock tree and the macros are left out of the "
            "unit table, and the macros follow it.", ""]
    out += table(["Unit", "Flops", "Flops mW", "Data path cells", "Data path mW", "Hold buffers",
                  "Hold mW", "Clock gates mW", "Total mW"], rows_b)
    out += ["Macros by unit, Liberty power and the locked figure added by sign-off:", ""]
    out += table(["Unit", "Macros", "Liberty mW", "Locked mW"], macro_rows)

    # Clock gates
    behind = defaultdict(list)
    tree_behind = defaultdict(list)
    for name, (_, gate) in registers.items():
        behind[gate].append(name)
    for name, (_, gate) in tree.items():
        tree_behind[gate].append(name)
    groups = defaultdict(list)
    for gate in gates:
        groups[re.sub(r"\[\d+\]", "[*]", gate)].append(gate)
    rows_c = []
    for pattern, names in groups.items():
        opens = []
        for gate in names:
            clock_rate = rate(activity, f"{gate}.CLK")[0]
            if clock_rate <= 0:
                raise Fault(f"{gate}: no transitions on CLK")
            opens.append(rate(activity, f"{gate}.GCLK")[0] / clock_rate)
        flops = [name for gate in names for name in behind[gate]]
        buffers = [name for gate in names for name in tree_behind[gate]]
        nested = [gate for gate in gates if gates[gate][1] in names]
        rows_c.append([f"``{pattern}``", str(len(names)), str(len(flops)) + (f" and {len(nested)} gates"
                                                                            if nested else ""),
                       f"{100 * sum(opens) / len(opens):.2f}", f"{100 * min(opens):.2f} to {100 * max(opens):.2f}",
                       mw(total(names)), mw(total(buffers)), mw(total(flops)),
                       mw(total(names) + total(buffers) + total(flops))])
    rows_c.sort(key=lambda row: -float(row[-1]))
    out += ["Clock gates", "-----------", "",
            "Gates whose names differ only in an index are summed in one row. Flops behind a gate are "
            "those whose clock pins the gate's GCLK reaches through clock buffers. The open share is the "
            "gate's GCLK transitions over its CLK transitions in the activity (mean, then the range over "
            "the gates of the row). Tree is the clock buffers between the gate and its flops.", ""]
    out += table(["Gate", "Gates", "Flops behind", "Open %", "Range %", "Gates mW", "Tree mW", "Flops mW",
                  "Total mW"], rows_c)

    # Ungated flops
    rows_d = []
    ungated = [name for name, (root, gate) in registers.items() if gate is None and classes[name] == "flop"]
    for key, title, _ in UNITS:
        for root in CLOCK_PORTS:
            names = [name for name in ungated if units[name] == key and registers[name][0] == root]
            if names:
                rows_d.append([title, root, str(len(names)), mw(total(names, 0)), mw(total(names, 1)),
                               mw(total(names, 2)), mw(total(names))])
    rows_d.sort(key=lambda row: -float(row[-1]))
    rows_d.append(["All", "", str(len(ungated))] + [mw(total(ungated, index)) for index in range(4)])
    trunk = tree_behind[None]
    gated_flops = len(members["flop"]) - len(ungated)
    macros_ungated = [name for name, (root, gate) in registers.items() if gate is None and classes[name] == "macro"]
    out += ["Flops without a clock gate", "--------------------------", "",
            f"Flops whose clock pins the clock ports reach through buffers only: {len(ungated)} of "
            f"{len(members['flop'])} ({gated_flops} are behind a gate). The {len(macros_ungated)} macros' "
            f"clock pins are ungated too. The ungated tree ({len(trunk)} buffers, from the ports to the "
            f"leaves and the gates) takes {mw(total(trunk))} mW.", ""]
    out += table(["Unit", "Clock", "Flops", "Internal", "Switching", "Leakage", "Total"], rows_d)

    # Work share
    rows_e = []
    for key, signal, meaning, pattern, mode in WORK_SIGNALS:
        compiled = re.compile(pattern + "$")
        found = sorted(name for name in activity if compiled.match(name))
        if not found:
            raise Fault(f"no activity matches {pattern}")
        shares = []
        for name in found:
            probability = activity[name][1]
            if mode == "register":
                data = activity.get(name[:-len("QN")] + "D")
                if data is None or abs(data[1] + probability - 1) > 0.01:
                    raise Fault(f"{name}: D and QN do not show an inverting register")
                shares.append(1 - probability)
            else:
                shares.append(probability)
        rows_e.append([UNIT_TITLES[key], f"``{signal}``", meaning, str(len(found)),
                       f"{100 * sum(shares) / len(shares):.2f}", f"{100 * min(shares):.2f} to {100 * max(shares):.2f}"])
    out += ["Share of cycles at work", "-----------------------", "",
            "The static probability of one valid, busy or enable signal a unit, over the activity's run or window. "
            "Registers are read at their QN pins (set for 1 - P(QN)), and each was checked to invert its D "
            "pin's probability; macro enables are read at their pins.", ""]
    out += table(["Unit", "Signal", "Set when", "Instances", "Mean %", "Range %"], rows_e)

    # Corner sessions
    if args.corner:
        rows_f = []
        for path in args.corner:
            corner, values = read_corner(path)
            rows_f.append([corner] + [f"{values[key]:.3f}" for key in
                                      ("total", "internal", "switching", "leakage", "macros, all parts",
                                       "standard cells")]
                          + [f"{values['leak ' + vt]:.4f}" for vt in ("L", "R", "SL", "macro")])
            if corner == "TT":
                difference = values["total"] - parts[3] * 1e3
                out_note = (f"At TT the corner session totals {values['total']:.3f} mW against sign-off's "
                            f"instance sum of {parts[3] * 1e3:.3f} mW, a difference of {difference:+.3f} mW "
                            f"({100 * difference / (parts[3] * 1e3):+.2f}%).")
        out += ["Corners", "-------", "",
                "Written by scripts/power_corner.tcl with the same activity on sign-off's parasitics of "
                "each corner, before the locked macro figures. The macros have one Liberty view, the "
                "typical one, at every corner.", ""]
        out += table(["Corner", "Total", "Internal", "Switching", "Leakage", "Macros", "Standard cells",
                      "Leakage L", "Leakage R", "Leakage SL", "Leakage macros"], rows_f)
        if "TT" in [row[0] for row in rows_f]:
            out += [out_note, ""]

    print("\n".join(out))
    if failed:
        for line in failed:
            print(f"FAIL power_breakdown: {line}", file=sys.stderr)
        sys.exit(1)


def read_corner(path):
    values = {}
    corner = None
    section = None
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = re.match(r"^power (\S+)$", line)
            if match:
                corner = match.group(1)
                continue
            if line.startswith("activity:") or line.startswith("pins of the design") \
                    or line.startswith("  not found:"):
                continue
            if re.match(r"^\s+mW$", line):
                section = "figures"
                continue
            if re.match(r"^leakage by class\s+cells\s+mW$", line):
                section = "leakage"
                continue
            match = re.match(r"^(\S.*?)\s+(?:(\d+)\s+)?(-?\d+\.\d+)$", line)
            if not match or section is None:
                raise Fault(f"{path}: line not understood: {line}")
            key = match.group(1) if section == "figures" else "leak " + match.group(1)
            values[key] = float(match.group(3))
    needed = ["total", "internal", "switching", "leakage", "macros, all parts", "standard cells",
              "leak L", "leak R", "leak SL", "leak macro"]
    if corner is None or any(key not in values for key in needed):
        raise Fault(f"{path}: not a complete corner report")
    return corner, values


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as fault:
        print(f"power_breakdown: {fault}", file=sys.stderr)
        sys.exit(1)
