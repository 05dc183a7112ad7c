#!/usr/bin/env python3
"""Turn the router's abstract of the final layout into the block's LEF.

Usage: abstract.py TECH_LEF RAW_LEF OUTLINE OUT_LEF
"""
import re
import sys

import klayout.db as kdb

# Signals route on M1 to M7 and the grid's M8 straps carry no pins, so these
# layers are blocked over the whole L. M9 holds only the supply pins, and the
# notch is the top's on every layer.
L_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
DBU = 1000


def fail(message):
    sys.exit(f"abstract.py: {message}")


def to_dbu(text):
    return int(round(float(text) * DBU))


def microns(value):
    sign = "-" if value < 0 else ""
    whole, part = divmod(abs(value), DBU)
    return f"{sign}{whole}.{part:03d}".rstrip("0").rstrip(".")


def read_tech(path):
    layers = []
    with open(path) as tech:
        text = tech.read()
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", match.group(2), re.M)
        pitch = re.search(r"^\s*PITCH\s+([0-9.]+)", match.group(2), re.M)
        if not kind:
            fail(f"layer {match.group(1)} of {path} has no TYPE")
        # The widest spacing of the layer's own table, which the router holds
        # against an obstruction as against any wide shape.
        spacing = 0
        table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?((?:\s+WIDTH[^;W]*)+);", match.group(2), re.M)
        if table:
            for row in re.findall(r"WIDTH\s+([^W]*)", table.group(1)):
                spacing = max([spacing] + [to_dbu(value) for value in row.split()[1:]])
        layers.append((match.group(1), kind.group(1), to_dbu(pitch.group(1)) if pitch else None, spacing))
    if not layers:
        fail(f"no layers in {path}")
    return layers


def read_raw(path):
    macro = {"pins": []}
    pin = port = None
    in_obs = False
    with open(path) as raw:
        lines = [line.strip() for line in raw]
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if in_obs:
            if key == "END":
                in_obs = False
            elif key not in ("LAYER", "RECT"):
                fail(f"{path}:{number}: not understood in OBS: {line}")
        elif pin is not None:
            if key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[1]
            elif key == "PORT":
                port = []
            elif key == "LAYER" and port is not None:
                port.append([words[1], []])
            elif key == "RECT" and port:
                port[-1][1].append(kdb.Box(*[to_dbu(word) for word in words[1:5]]))
            elif key == "END" and len(words) == 1 and port is not None:
                pin["ports"].append(port)
                port = None
            elif key == "END" and words[1:] == [pin["name"]]:
                macro["pins"].append(pin)
                pin = None
            else:
                fail(f"{path}:{number}: not understood in pin {pin['name']}: {line}")
        elif key == "PIN":
            pin = {"name": words[1], "ports": []}
        elif key == "OBS":
            in_obs = True
        elif key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE" and words[2] == "BY":
            macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
        elif key == "CLASS":
            macro["class"] = words[1]
        elif key == "DATABASE" and words[1:] != ["MICRONS", str(DBU)]:
            fail(f"{path}:{number}: database units other than {DBU}")
        elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "ORIGIN", "END"):
            continue
        else:
            fail(f"{path}:{number}: not understood: {line}")
    for key in ("name", "size", "class"):
        if key not in macro:
            fail(f"{path} gives no macro {key}")
    if not macro["pins"]:
        fail(f"{path} has no pins")
    return macro


def read_outline(path):
    """The L as a region, from the die and the hard placement blockages."""
    die = None
    blockages = kdb.Region()
    with open(path) as outline:
        for number, line in enumerate(outline, 1):
            words = line.split()
            if words[:1] == ["units"] and words[1:] != [str(DBU)]:
                fail(f"{path}:{number}: database units other than {DBU}")
            elif words[:1] == ["die"] and len(words) == 5:
                die = kdb.Box(*[int(word) for word in words[1:]])
            elif words[:1] == ["blockage"] and len(words) == 5:
                blockages.insert(kdb.Box(*[int(word) for word in words[1:]]))
            elif words[:1] != ["units"]:
                fail(f"{path}:{number}: not understood: {line.strip()}")
    if die is None:
        fail(f"{path} gives no die")
    outline = (kdb.Region(die) - blockages).merged()
    notch = (kdb.Region(die) - outline).merged()
    if outline.count() != 1 or notch.count() != 1 or not notch.is_box():
        fail(f"{path}: the die less its blockages is not one outline with one notch box")
    return die, outline, notch.bbox()


def corners(outline):
    # KLayout gives the hull clockwise from its lowest left point, and the note
    # lists it counterclockwise from there.
    hull = list(next(outline.each()).each_point_hull())
    hull = hull[:1] + hull[:0:-1]
    return " ".join(f"({microns(point.x)}, {microns(point.y)})" for point in hull)


def rectangles(region):
    # Slicing across the edge that holds the pins gives the fewest pieces.
    choices = []
    for mode in (kdb.Polygon.TD_htrapezoids, kdb.Polygon.TD_vtrapezoids):
        boxes = [polygon.bbox() for polygon in region.merged().decompose_trapezoids_to_region(mode).each()]
        choices.append(sorted(boxes, key=lambda box: (box.bottom, box.left, box.top, box.right)))
    return min(choices, key=len)


def main():
    if len(sys.argv) != 5:
        fail("usage: abstract.py TECH_LEF RAW_LEF OUTLINE OUT_LEF")
    tech_path, raw_path, outline_path, out_path = sys.argv[1:]
    layers = read_tech(tech_path)
    macro = read_raw(raw_path)
    die, outline, notch = read_outline(outline_path)

    width, height = macro["size"]
    if die != kdb.Box(0, 0, width, height) or outline.bbox() != die:
        fail(f"the outline of {outline_path} does not fill the macro's {microns(width)} x {microns(height)} um")

    # PINS
    # The grid's straps reach 9 nm past the die, so every pin shape is cut to
    # the L. A shape that the cut would split fails.
    clipped = 0
    for pin in macro["pins"]:
        for port in pin["ports"]:
            for shapes in port:
                inside = []
                for box in shapes[1]:
                    cut = (kdb.Region(box) & outline).merged()
                    if cut.is_empty() or cut.area() == 0:
                        fail(f"pin {pin['name']} has a shape outside the L")
                    if cut.count() != 1 or not cut.is_box():
                        fail(f"pin {pin['name']} has a shape across the L's inner corner")
                    clipped += cut.bbox() != box
                    inside.append(cut.bbox())
                shapes[1] = inside

    # OBSTRUCTIONS
    # Over the L each signal pin keeps a clearing on its own layer of one
    # track pitch or the layer's wide-metal spacing, whichever is more. With
    # one pitch alone the top's wire on the pin stood too close to the
    # obstruction, which the router takes as one wide shape, and every pin
    # of the pin-access trial had a spacing marker on either side. The
    # neighbouring tracks stay closed, as a wire there would be nearer the
    # obstruction than that spacing.
    pitches = {name: pitch for name, kind, pitch, spacing in layers}
    missing = [name for name in L_LAYERS if not pitches.get(name)]
    if missing:
        fail(f"layers {' '.join(missing)} have no pitch in {tech_path}")
    obstructions = []
    for name, kind, pitch, spacing in layers:
        if name not in L_LAYERS:
            continue
        clearance = max(pitch, spacing)
        clearings = kdb.Region()
        for pin in macro["pins"]:
            if pin.get("use") in ("POWER", "GROUND"):
                continue
            for port in pin["ports"]:
                for layer, shapes in port:
                    if layer == name:
                        for box in shapes:
                            clearings.insert(box.enlarged(clearance, clearance))
        obstructions.append((name, rectangles(outline - clearings)))

    # LEF
    def key(pin):
        match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", pin["name"])
        return (pin.get("use") in ("POWER", "GROUND"), match.group(1), int(match.group(2) or -1))

    notch_text = f"({microns(notch.left)}, {microns(notch.bottom)}) to ({microns(notch.right)}, {microns(notch.top)})"
    out = ["# Written by make handoff",
           "# The block is an L with these corners, in um:",
           f"#   {corners(outline)}",
           "# The technology has no OVERLAP layer, so SIZE gives only the bounding square.",
           f"# The notch, {notch_text}, is obstructed on no layer, and the top's",
           "# floorplan must keep it for reconstruction: no cell of the top goes over",
           "# the L, and the notch stays free for the pipe.",
           "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
           "UNITS", f"  DATABASE MICRONS {DBU} ;", "END UNITS", "",
           f"MACRO {macro['name']}", f"  CLASS {macro['class']} ;", f"  FOREIGN {macro['name']} 0 0 ;",
           "  ORIGIN 0 0 ;", f"  SIZE {microns(width)} BY {microns(height)} ;"]
    for pin in sorted(macro["pins"], key=key):
        out.append(f"  PIN {pin['name']}")
        if "direction" in pin:
            out.append(f"    DIRECTION {pin['direction']} ;")
        if "use" in pin:
            out.append(f"    USE {pin['use']} ;")
        for port in sorted(pin["ports"], key=lambda port: [(layer, [str(box) for box in shapes]) for layer, shapes in port]):
            out.append("    PORT")
            for layer, shapes in port:
                out.append(f"      LAYER {layer} ;")
                for box in sorted(shapes, key=lambda box: (box.left, box.bottom, box.right, box.top)):
                    out.append(f"        RECT {microns(box.left)} {microns(box.bottom)} "
                               f"{microns(box.right)} {microns(box.top)} ;")
            out.append("    END")
        out.append(f"  END {pin['name']}")
    out.append("  OBS")
    for name, boxes in obstructions:
        out.append(f"    LAYER {name} ;")
        for box in boxes:
            out.append(f"      RECT {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;")
    out += ["  END", f"END {macro['name']}", "", "END LIBRARY", ""]
    with open(out_path, "w") as lef:
        lef.write("\n".join(out))

    counts = " ".join(f"{name} {len(boxes)}" for name, boxes in obstructions)
    print(f"{out_path}: {len(macro['pins'])} pins, {clipped} pin shapes cut to the L; notch {notch_text} open; "
          f"L rectangles {counts}")


if __name__ == "__main__":
    main()
