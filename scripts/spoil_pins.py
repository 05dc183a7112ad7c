#!/usr/bin/env python3
"""Copy a final DEF with one coefficient pin moved two tracks back from its notch edge.

Usage: spoil_pins.py FINAL.def BAD.def

The floorplan rules with CHECK_EDGE_TOLERANCE=0 must then fail on that pin
(make check-floorplan-final-selftest).
"""
import re
import sys

PITCH = {"M4": 48, "M5": 48, "M6": 64, "M7": 64}


def main():
    source, target = sys.argv[1:3]
    lines = open(source, encoding="utf-8").read().split("\n")
    half = None
    pin = None
    layer = None
    moved = None
    for number, line in enumerate(lines):
        area = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
        if area:
            half = int(area.group(1)) // 2
        start = re.match(r"\s+- (coef_\S+) \+ NET", line)
        if start:
            pin = start.group(1)
        shape = re.match(r"\s+\+ LAYER (M[4-7]) ", line)
        if shape and pin:
            layer = shape.group(1)
        placed = re.match(r"(\s+\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", line)
        if placed and pin and layer and half is not None:
            x, y = int(placed.group(2)), int(placed.group(3))
            step = 2 * PITCH[layer]
            if x < half:
                x -= step
            else:
                y -= step
            lines[number] = f"{placed.group(1)}{x} {y}{placed.group(4)}"
            moved = pin
            break
    if moved is None:
        sys.exit(f"spoil_pins.py: no placed coefficient pin on M4 to M7 in {source}")
    open(target, "w", encoding="utf-8").write("\n".join(lines))
    print(f"spoil_pins.py: {moved} moved two {layer} tracks back from its notch edge")


if __name__ == "__main__":
    main()
