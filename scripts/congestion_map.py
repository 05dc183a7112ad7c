#!/usr/bin/env python3
"""Draw global route's over-capacity gcell edges on the die as an SVG map.

Usage: congestion_map.py DEF LEF_FOLDER OUT_SVG LABEL=REPORT...

The DEF gives the die and the macros (their LEF in LEF_FOLDER gives each
master's size); each congestion report of the router (congestion.rpt, the
final route's, or congestion-N.rpt, the routes after N iterations) adds its
edges in a colour of its own, a small square a gcell. The legend counts the
edges of each report. A report line that is not understood stops the script.
"""
import os
import re
import sys

COLOURS = ["#d62728", "#1f77b4", "#2ca02c", "#9467bd"]


def fail(message):
    sys.exit(f"FAIL congestion-map: {message}")


def read_def(path):
    units, die, macros = None, None, []
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (fake\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    macros.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                                   match.group(5)))
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    return units, [v / units for v in die], [(n, m, x / units, y / units, o) for n, m, x, y, o in macros]


def lef_size(folder, master):
    path = os.path.join(folder, master + ".lef")
    with open(path) as stream:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read())
    if not match:
        fail(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def read_report(path):
    edges = []
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    for number, line in enumerate(lines, 1):
        if line.startswith(("violation type:", "srcs:", "comment:")):
            continue
        match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer", line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line}")
        edges.append(tuple(float(v) for v in match.groups()))
    return edges


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, lef_folder, out_path = sys.argv[1:4]
    units, die, macros = read_def(def_path)
    reports = []
    for item in sys.argv[4:]:
        label, path = item.split("=", 1)
        reports.append((label, read_report(path)))
    x0, y0, x1, y1 = die
    scale = 3.0
    width, height = (x1 - x0) * scale, (y1 - y0) * scale
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width + 20:.0f}" height="{height + 40 + 18 * len(reports):.0f}">',
           '<rect width="100%" height="100%" fill="white"/>',
           f'<g transform="translate(10,10)">',
           f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="none" stroke="black"/>']
    for name, master, x, y, orient in macros:
        w, h = lef_size(lef_folder, master)
        svg.append(f'<rect x="{(x - x0) * scale:.1f}" y="{(y1 - y - h) * scale:.1f}" width="{w * scale:.1f}" '
                   f'height="{h * scale:.1f}" fill="#dddddd" stroke="#777777"><title>{name}</title></rect>')
    for index, (label, edges) in enumerate(reports):
        colour = COLOURS[index % len(COLOURS)]
        for ex0, ey0, ex1, ey1 in edges:
            cx, cy = ((ex0 + ex1) / 2 - x0) * scale, (y1 - (ey0 + ey1) / 2) * scale
            size = 6 - 2 * index
            svg.append(f'<rect x="{cx - size / 2:.1f}" y="{cy - size / 2:.1f}" width="{size}" height="{size}" '
                       f'fill="{colour}"><title>{label} ({ex0}, {ey0})</title></rect>')
        svg.append(f'<rect x="0" y="{height + 12 + 18 * index:.0f}" width="10" height="10" fill="{colour}"/>')
        svg.append(f'<text x="16" y="{height + 21 + 18 * index:.0f}" font-family="sans-serif" font-size="12">'
                   f'{label}: {len(edges)} gcell edges over capacity</text>')
    svg.append("</g></svg>")
    with open(out_path, "w") as out:
        out.write("<!-- Written by scripts/congestion_map.py from the router's congestion reports -->\n")
        out.write("\n".join(svg) + "\n")
    for label, edges in reports:
        print(f"{label}: {len(edges)} edges")


if __name__ == "__main__":
    main()
