#!/usr/bin/env python3
"""Write four spoiled copies of the block's LEF abstract.

Usage: spoil_abstract.py GOOD.lef PREFIX

PREFIX_edge.lef has lvl_data[0] moved from the south edge to the north edge,
PREFIX_layer.lef has res_data[0] on M5, PREFIX_notch.lef has an M5
obstruction over the whole notch, and PREFIX_reach.lef has coef_data[0]
pulled back two M6 tracks from the notch's west edge, as release 1.0 drew
it. The abstract check must refuse each of them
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

    # Notch: the M5 obstruction takes the notch as well.
    notch = list(lines)
    obs = notch.index("  OBS")
    m5 = notch.index("    LAYER M5 ;", obs)
    notch.insert(m5 + 1, f"      RECT {half} {half} {side} {side} ;")

    # Reach: the pin ends two tracks inside the L, as release 1.0 drew it.
    reach = list(lines)
    start, end = pin_block(reach, "coef_data[0]")
    rects = [index for index in range(start, end) if reach[index].strip().startswith("RECT")]
    if len(rects) != 1 or "      LAYER M6 ;" not in reach[start:end]:
        sys.exit("spoil_abstract.py: coef_data[0] has no single rectangle on M6")
    x0, y0, x1, y1 = (float(word) for word in reach[rects[0]].split()[1:5])
    if f"{x1:g}" != half:
        sys.exit(f"spoil_abstract.py: coef_data[0] ends at x = {x1:g}, not on the notch's west edge")
    back = 2 * 0.064
    reach[rects[0]] = f"        RECT {x0:g} {y0:g} {x1 - back:g} {y1:g} ;"

    for name, spoiled in (("edge", edge), ("layer", layer), ("notch", notch), ("reach", reach)):
        with open(f"{prefix}_{name}.lef", "w") as lef:
            lef.write("\n".join(spoiled))


if __name__ == "__main__":
    main()
