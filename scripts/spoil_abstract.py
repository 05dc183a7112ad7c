#!/usr/bin/env python3
"""Write three spoiled copies of the block's LEF abstract.

Usage: spoil_abstract.py GOOD.lef PREFIX

PREFIX_edge.lef has lvl_data[0] moved from the south edge to the north edge,
PREFIX_layer.lef has res_data[0] on M5, and PREFIX_notch.lef lacks the notch
obstruction on M5. The abstract check must refuse each of them
(make handoff-abstract-selftest).
"""
import re
import sys


def pin_block(lines, name):
    start = lines.index(f"  PIN {name}")
    end = lines.index(f"  END {name}", start)
    return start, end


def main():
    good, prefix = sys.argv[1:3]
    with open(good) as lef:
        lines = lef.read().split("\n")
    size = next(re.match(r"\s*SIZE (\S+) BY (\S+) ;", line) for line in lines if line.strip().startswith("SIZE "))
    side = size.group(2)
    half = f"{float(side) / 2:g}"

    # Edge: the pin keeps its x and layer and touches the north edge.
    edge = list(lines)
    start, end = pin_block(edge, "lvl_data[0]")
    rects = [index for index in range(start, end) if edge[index].strip().startswith("RECT")]
    if len(rects) != 1:
        sys.exit("spoil_abstract.py: lvl_data[0] has no single rectangle")
    x0, y0, x1, y1 = (float(word) for word in edge[rects[0]].split()[1:5])
    edge[rects[0]] = f"        RECT {x0:g} {float(side) - (y1 - y0):g} {x1:g} {side} ;"

    # Layer: M5 runs across the west edge's pins.
    layer = list(lines)
    start, end = pin_block(layer, "res_data[0]")
    changed = 0
    for index in range(start, end):
        if layer[index].strip().startswith("LAYER "):
            layer[index] = "      LAYER M5 ;"
            changed += 1
    if changed != 1:
        sys.exit("spoil_abstract.py: res_data[0] has no single layer")

    # Notch: the M5 obstruction loses its notch rectangle.
    notch = list(lines)
    obs = notch.index("  OBS")
    m5 = notch.index("    LAYER M5 ;", obs)
    target = f"      RECT {half} {half} {side} {side} ;"
    following = notch.index(target, m5)
    if any(line.strip().startswith("LAYER") for line in notch[m5 + 1:following]):
        sys.exit("spoil_abstract.py: no notch rectangle on M5")
    del notch[following]

    for name, spoiled in (("edge", edge), ("layer", layer), ("notch", notch)):
        with open(f"{prefix}_{name}.lef", "w") as lef:
            lef.write("\n".join(spoiled))


if __name__ == "__main__":
    main()
