#!/usr/bin/env python3
"""Read the block's LEF abstract back with OpenROAD's LEF reader and hold it
to the interface and the outline.

Runs under openroad -python, which passes no arguments, so the inputs come
from the environment: CHECK_LEF, CHECK_TECH_LEF, CHECK_TOP (the macro name),
CHECK_INTERFACE and CHECK_SPEC. Ports, directions and widths are read from
the port table of the interface note (section Ports), the edge and layers of
every port and the supply layer from its pin table (section Pin placement),
and the side of the bounding square from the outline table of the
specification (section RTL freeze and outline). Anything that cannot be read
or found fails. Prints a PASS or FAIL line for each rule and exits 1 on any
FAIL.
"""
import fnmatch
import os
import re
import sys

import numpy
import odb

# EDGES
# The pin table of the interface note names each edge by one of these names.
EDGE_NAMES = [
    "west edge",
    "south edge under the corner square",
    "south edge under the south leg",
    "east edge",
    "notch's south edge",
    "notch's west edge",
    "north edge of the west leg",
]
SUPPLY_EDGE = "straps over the L"
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
# Signals route on M1 to M7 and the grid's straps on M8, and those layers
# must be blocked over the L but for the clearings at the pins.
ROUTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
ROUTED_COVER = 0.99
# A pin belongs to the edge within this reach, and must touch it.
EDGE_REACH_UM = 0.5

failures = []


def report(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def stop(message):
    print("FAIL " + message)
    print("abstract check: FAIL (stopped)")
    sys.exit(1)


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        stop(f"{name} is not set")
    return value


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# INTERFACE NOTE
def section(text, title, path):
    match = re.search(rf"^{re.escape(title)}\n[-=~^]+\n(.*?)(?=^\S[^\n]*\n[-=~^]+\n|\Z)", text, re.M | re.S)
    if not match:
        stop(f"no section {title} in {path}")
    return match.group(1)


def list_table(text, path, name="port table"):
    rows = []
    cell = None
    started = False
    for line in text.splitlines():
        if line.strip().startswith(".. list-table::"):
            if started:
                break
            started = True
            continue
        if not started:
            continue
        # The table ends at the first line back at the margin.
        if rows and line.strip() and not line[0].isspace():
            break
        row = re.match(r"^\s*\* - (.*)$", line)
        item = re.match(r"^\s+- (.*)$", line)
        if row:
            rows.append([row.group(1)])
        elif item and rows:
            rows[-1].append(item.group(1))
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
        elif line.strip() and not line.strip().startswith(":") and started and not rows:
            stop(f"cannot read the {name} of {path}: {line.strip()}")
    if not rows:
        stop(f"no {name} in {path}")
    return rows


def interface_ports(path):
    text = read_text(path)
    parameters = {name: int(value) for name, value in re.findall(r"``(\w+)`` is (\d+)", text)}
    # A configuration of other parameters gives them as NAME=VALUE words.
    for word in os.environ.get("CHECK_PARAMETERS", "").split():
        name, _, value = word.partition("=")
        if name not in parameters or not value.isdigit():
            stop(f"CHECK_PARAMETERS: '{word}' names no parameter of {path} with a whole number")
        parameters[name] = int(value)
    rows = list_table(section(text, "Ports", path), path)
    header = [cell.strip() for cell in rows[0]]
    if header[:3] != ["Port", "Dir", "Width"]:
        stop(f"the port table of {path} has the columns {header}, not Port, Dir, Width")

    def width(term):
        value = 1
        for factor in term.split("*"):
            factor = factor.strip()
            if factor.isdigit():
                value *= int(factor)
            elif factor in parameters:
                value *= parameters[factor]
            else:
                stop(f"cannot read the width '{term}' in the port table of {path}")
        return value

    ports = {}
    for row in rows[1:]:
        if len(row) < 3:
            stop(f"short row in the port table of {path}: {row}")
        names = re.findall(r"``([A-Za-z_]\w*)``", row[0])
        if not names or re.sub(r"``[A-Za-z_]\w*``|[/, ]", "", row[0]):
            stop(f"cannot read the port cell '{row[0]}' in {path}")
        directions = [term.strip() for term in re.split(r"[/,]", row[1])]
        widths = [width(term) for term in re.split(r"[/,]", row[2])]
        if any(direction not in ("in", "out") for direction in directions):
            stop(f"cannot read the direction '{row[1]}' of {', '.join(names)} in {path}")
        for values in (directions, widths):
            if len(values) == 1:
                values *= len(names)
            elif len(values) != len(names):
                stop(f"row of {', '.join(names)} in {path} does not pair its names with '{row[1]}' and '{row[2]}'")
        for name, direction, bits in zip(names, directions, widths):
            ports[name] = ("INPUT" if direction == "in" else "OUTPUT", bits)
    return ports


def pin_placement(path):
    """Rows of the pin table as (patterns, edge, layers)."""
    text = read_text(path)
    rows = list_table(section(text, "Pin placement", path), path, "pin table")
    header = [cell.strip() for cell in rows[0]]
    if header != ["Ports", "Edge", "Layers"]:
        stop(f"the pin table of {path} has the columns {header}, not Ports, Edge, Layers")
    placement = []
    for row in rows[1:]:
        if len(row) != 3:
            stop(f"row of {len(row)} cells in the pin table of {path}: {row}")
        cell, edge, layers = (item.strip() for item in row)
        patterns = re.findall(r"``([A-Za-z_][\w*]*)``", cell)
        if not patterns or re.sub(r"``[A-Za-z_][\w*]*``|[, ]", "", cell):
            stop(f"cannot read the ports '{cell}' in the pin table of {path}")
        if edge not in EDGE_NAMES + [SUPPLY_EDGE]:
            stop(f"cannot read the edge '{edge}' of {cell} in the pin table of {path}")
        names = [name.strip() for name in layers.split(",")]
        if not all(re.fullmatch(r"M\d+", name) for name in names):
            stop(f"cannot read the layers '{layers}' of {cell} in the pin table of {path}")
        placement.append((patterns, edge, names))
    return placement


def bounding_square(path):
    text = read_text(path)
    # A configuration's own outline stands in a section of its own.
    if os.environ.get("CHECK_SPEC_SECTION"):
        text = section(text, os.environ["CHECK_SPEC_SECTION"], path)
    match = re.search(r"Die, the bounding square\s*\n\s*- ([0-9.]+) um x ([0-9.]+) um", text)
    if not match or match.group(1) != match.group(2):
        stop(f"no square in the row 'Die, the bounding square' of {path}")
    return int(round(float(match.group(1)) * 1000))


# GEOMETRY
def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(boxes, clip):
    """Area of the union of boxes within clip."""
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])) for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    if not boxes:
        return 0
    xs = numpy.unique([b[0] for b in boxes] + [b[2] for b in boxes])
    ys = numpy.unique([b[1] for b in boxes] + [b[3] for b in boxes])
    mask = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for b in boxes:
        mask[numpy.searchsorted(xs, b[0]):numpy.searchsorted(xs, b[2]),
             numpy.searchsorted(ys, b[1]):numpy.searchsorted(ys, b[3])] = True
    return int((mask * numpy.outer(numpy.diff(xs), numpy.diff(ys))).sum())


def um(value):
    return f"{value / 1000:g}"


def main():
    lef_path = environment("CHECK_LEF")
    tech_path = environment("CHECK_TECH_LEF")
    top = environment("CHECK_TOP")
    ports = interface_ports(environment("CHECK_INTERFACE"))
    placement = pin_placement(environment("CHECK_INTERFACE"))
    side = bounding_square(environment("CHECK_SPEC"))
    half = side // 2
    die = (0, 0, side, side)
    notch = (half, half, side, side)

    # READ
    # The reader aborts on a syntax error, which fails the check as well.
    for path in (tech_path, lef_path):
        if not os.path.isfile(path):
            stop(f"no file {path}")
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_path)
    tech = db.getTech()
    if tech is None or not tech.getLayers():
        stop(f"no layers read from {tech_path}")
    routing = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    for patterns, edge, names in placement:
        unknown = [name for name in names if name not in routing]
        if unknown:
            stop(f"the pin table names {' '.join(unknown)} for {' '.join(patterns)}, "
                 f"no routing layer of {tech_path}")
    lib = odb.read_lef(db, lef_path)
    masters = lib.getMasters() if lib else []
    if len(masters) != 1:
        stop(f"{lef_path} gave {len(masters)} macros to the reader, not one")
    master = masters[0]
    pins = {}
    for mterm in master.getMTerms():
        shapes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None:
                    stop(f"pin {mterm.getName()} has a shape without a layer")
                shapes.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        pins[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), shapes)
    obstructions = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is None:
            stop("an obstruction has no layer")
        obstructions.setdefault(layer.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Nothing that the reader skipped may go unnoticed.
    text = read_text(lef_path)
    text_pins = len(re.findall(r"^\s*PIN\s", text, re.M))
    text_rects = len(re.findall(r"^\s*RECT\s", text, re.M))
    read_rects = sum(len(shapes) for _, _, shapes in pins.values()) + sum(map(len, obstructions.values()))
    if (text_pins, text_rects) != (len(pins), read_rects) or re.search(r"^\s*(POLYGON|VIA)\s", text, re.M):
        stop(f"{lef_path} holds {text_pins} pins and {text_rects} rectangles, the reader took "
             f"{len(pins)} and {read_rects}, or it holds shapes other than rectangles")

    # OUTLINE
    report(master.getName() == top, f"macro: {master.getName()}, expected {top}")
    report(master.getType() == "BLOCK", f"class: {master.getType()}, expected BLOCK")
    report((master.getWidth(), master.getHeight()) == (side, side),
           f"size: {um(master.getWidth())} by {um(master.getHeight())} um, the bounding square is {um(side)} um")

    # PORTS
    expected = {}
    for name, (direction, bits) in ports.items():
        for bit in range(bits):
            expected[name if bits == 1 else f"{name}[{bit}]"] = (name, direction)
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLY}
    missing = sorted(set(expected) - set(signals))
    extra = sorted(set(signals) - set(expected))
    report(not missing and not extra, f"ports: {len(signals)} signal pins against {len(expected)} bits of the "
           f"interface note" + (f", missing {' '.join(missing[:5])}" if missing else "")
           + (f", unknown {' '.join(extra[:5])}" if extra else ""))

    segments = {
        "west edge": ("x", 0, 0, side),
        "south edge under the corner square": ("y", 0, 0, half),
        "south edge under the south leg": ("y", 0, half, side),
        "east edge": ("x", side, 0, half),
        "notch's south edge": ("y", half, half, side),
        "notch's west edge": ("x", half, half, side),
        "north edge of the west leg": ("y", side, 0, half),
    }
    if sorted(segments) != sorted(EDGE_NAMES):
        stop("the edge names and the edge segments of the check differ")

    # Each port takes the rows of exactly one pattern, which may name several
    # edges, and every signal row must match some port.
    rules = {}
    for port in ports:
        matched = [(patterns, edge, names) for patterns, edge, names in placement
                   if edge != SUPPLY_EDGE and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
        owners = {" ".join(patterns) for patterns, _, _ in matched}
        if len(owners) != 1:
            report(False, f"pin table: {port} matches no row" if not owners else
                   f"pin table: {port} matches the rows of {len(owners)} patterns ({', '.join(sorted(owners))})")
            continue
        for _, edge, names in matched:
            rules.setdefault(port, {}).setdefault(edge, [])
            rules[port][edge] += [name for name in names if name not in rules[port][edge]]
    unused = [" ".join(patterns) for patterns, edge, _ in placement if edge != SUPPLY_EDGE
              and not any(fnmatch.fnmatchcase(port, pattern) for port in ports for pattern in patterns)]
    report(not unused, f"pin table: {len(placement)} rows, {len(unused)} matching no port of the interface note"
           + (f" ({', '.join(unused)})" if unused else ""))
    supply_layers = {}
    for patterns, edge, names in placement:
        if edge == SUPPLY_EDGE:
            for pattern in patterns:
                supply_layers[pattern] = names
    report(sorted(supply_layers) == sorted(SUPPLY),
           f"pin table: supply rows give {' '.join(sorted(supply_layers)) or 'no port'}, "
           f"expected {' '.join(sorted(SUPPLY))}")

    def distance(box, segment):
        axis, at, start, end = segment
        across = (box[0], box[2]) if axis == "x" else (box[1], box[3])
        along = (box[1], box[3]) if axis == "x" else (box[0], box[2])
        gap_across = 0 if across[0] <= at <= across[1] else min(abs(across[0] - at), abs(across[1] - at))
        gap_along = max(0, start - along[1], along[0] - end)
        return max(gap_across, gap_along)

    on_edge = {}
    edge_faults = layer_faults = 0
    for name in sorted(set(signals) & set(expected)):
        io_type, sig_type, shapes = signals[name]
        port, direction = expected[name]
        if io_type != direction or sig_type != "SIGNAL":
            report(False, f"direction: {name} is {io_type} {sig_type}, the interface note gives {direction}")
        if not shapes:
            report(False, f"pin {name} has no shape")
            continue
        layers = sorted({layer for layer, _ in shapes})
        box = (min(b[0] for _, b in shapes), min(b[1] for _, b in shapes),
               max(b[2] for _, b in shapes), max(b[3] for _, b in shapes))
        if port not in rules:
            continue
        allowed_edges = list(rules[port])
        nearest = sorted((distance(box, segment), edge) for edge, segment in segments.items())
        gap, edge = nearest[0]
        if gap > EDGE_REACH_UM * 1000 or nearest[1][0] == gap:
            edge_faults += 1
            report(False, f"edge: {name} lies on no single edge (nearest the {edge} at {um(gap)} um), "
                   f"expected the {' or the '.join(allowed_edges)}")
            continue
        if edge not in allowed_edges:
            edge_faults += 1
            report(False, f"edge: {name} on the {edge}, expected the {' or the '.join(allowed_edges)}")
            continue
        if gap > 0:
            edge_faults += 1
            report(False, f"edge: {name} stops {um(gap)} um short of the {edge}")
            continue
        allowed = rules[port][edge]
        if len(layers) != 1 or layers[0] not in allowed:
            layer_faults += 1
            report(False, f"layer: {name} on {' '.join(layers)}, expected {' or '.join(allowed)} on the {edge}")
            continue
        centre = (box[1] + box[3]) / 2 if segments[edge][0] == "x" else (box[0] + box[2]) / 2
        on_edge.setdefault(edge, []).append((centre, name, layers[0]))
    report(edge_faults == 0, f"edges: {edge_faults} signal pins off or short of the edge of their interface")
    report(layer_faults == 0, f"layers: {layer_faults} signal pins off their edge's layers")

    order_faults = 0
    for edge, placed in sorted(on_edge.items()):
        placed.sort()
        for (_, first, layer), (_, second, other) in zip(placed, placed[1:]):
            if layer == other:
                order_faults += 1
                report(False, f"layer order: {first} and {second} on the {edge} are both on {layer}, "
                       f"where neighbours alternate")
    report(order_faults == 0, "layer order: neighbours on every edge alternate between the edge's two layers")

    # SUPPLY
    for name, use in SUPPLY.items():
        if name not in pins:
            report(False, f"supply: no pin {name}")
            continue
        io_type, sig_type, shapes = pins[name]
        layers = sorted({layer for layer, _ in shapes})
        expected_layers = sorted(supply_layers.get(name, []))
        report(sig_type == use and shapes and expected_layers and layers == expected_layers,
               f"supply: {name} {sig_type} with {len(shapes)} shapes on {' '.join(layers) or 'no layer'}, "
               f"expected {use} on {' '.join(expected_layers) or 'no layer in the pin table'}")

    # NOTCH AND OUTLINE
    def area(box):
        return (box[2] - box[0]) * (box[3] - box[1])

    outside = [name for name, (_, _, shapes) in pins.items() for _, box in shapes if covered([box], die) != area(box)]
    report(not outside, f"outline: {len(outside)} pin shapes reach past the bounding square"
           + (f" ({' '.join(sorted(set(outside))[:5])})" if outside else ""))
    in_notch = sorted({name for name, (_, _, shapes) in pins.items() for _, box in shapes if overlap(box, notch)})
    report(not in_notch, f"notch: {len(in_notch)} pins in the notch" + (f" ({' '.join(in_notch[:5])})" if in_notch else ""))
    legs = [(0, 0, half, side), (half, 0, side, half)]
    stray = [layer for layer, boxes in obstructions.items() for box in boxes
             if sum(covered([box], leg) for leg in legs) != area(box)]
    report(not stray, f"outline: {len(stray)} obstructions reach outside the L"
           + (f" (on {' '.join(sorted(set(stray)))})" if stray else ""))

    # The notch is the top's, for reconstruction, and open on every layer.
    layers = [layer.getName() for layer in tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
    closed_layers = 0
    for layer in layers:
        share = covered(obstructions.get(layer, []), notch) / area(notch)
        if share > 0:
            closed_layers += 1
            report(False, f"notch: {layer} obstruction covers {100 * share:.1f}% of the notch")
    report(closed_layers == 0, f"notch: open on {len(layers) - closed_layers} of {len(layers)} routing and cut layers")

    corners = [(0, 0), (side, 0), (side, half), (half, half), (half, side), (0, side)]
    stated = re.search(r"^# The block is an L with these corners, in um:\n#\s+(.*)$", text, re.M)
    wanted = " ".join(f"({um(x)}, {um(y)})" for x, y in corners)
    given = stated.group(1).strip() if stated else "no corners"
    report(given == wanted, f"outline note: the header gives {given}"
           + (f", expected the L's corners {wanted}" if given != wanted else ", the L's corners"))

    # ROUTED AREA AND PIN ACCESS
    l_area = sum(map(area, legs))
    for layer in ROUTED_LAYERS:
        boxes = obstructions.get(layer, [])
        share = sum(covered(boxes, leg) for leg in legs) / l_area
        report(share >= ROUTED_COVER, f"routed area: {layer} obstruction covers {100 * share:.2f}% of the L "
               f"(at least {100 * ROUTED_COVER:.0f}%)")
    blocked_pins = sorted({name for name, (_, _, shapes) in pins.items() for layer, box in shapes
                           for obstruction in obstructions.get(layer, []) if overlap(box, obstruction)})
    report(not blocked_pins, f"access: {len(blocked_pins)} pins under an obstruction on their own layer"
           + (f" ({' '.join(blocked_pins[:5])})" if blocked_pins else ""))

    # SUMMARY
    print("Pins by edge and layer:")
    for edge, placed in sorted(on_edge.items()):
        counts = {}
        for _, _, layer in placed:
            counts[layer] = counts.get(layer, 0) + 1
        print(f"  {edge:36s} " + "  ".join(f"{layer} {count}" for layer, count in sorted(counts.items())))
    for name in SUPPLY:
        if name in pins:
            print(f"  {name + ' straps':36s} {' '.join(supply_layers.get(name, []))} {len(pins[name][2])}")
    print("Obstruction layers: " + " ".join(f"{layer}:{len(obstructions[layer])}" for layer in
                                             [layer.getName() for layer in tech.getLayers()] if layer in obstructions))
    if failures:
        print(f"abstract check: FAIL ({len(failures)} rules)")
        sys.exit(1)
    print("abstract check: PASS")


main()
