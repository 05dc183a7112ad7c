#!/usr/bin/env python3
"""List the die windows that sign-off's DRC runs covered.

Usage: drc_windows.py SIDE_UM OUT_TSV RUN_FOLDER...

Each run folder is the --out folder of a `signoff run --only drc`. The deck
runs on one clipped GDS a window (drc/windowN.gds), which keeps whole every
shape that reaches into the window. The window is the cell of a COUNT x
COUNT grid over the die (COUNT squared is the check's window count) that
holds the median of the clip's small shapes.
A clip with no drawn shape (in the notch) is counted apart. OUT_TSV gets one
row a run and window, and the last line of the output gives the windows
covered by all runs together.
"""
import glob
import json
import os
import re
import statistics
import sys

import klayout.db as kdb

SMALL_UM = 1.0     # vias, cell shapes and short wires, which lie within a window's clip
MARGIN_UM = 1.5    # the clip's reach beyond its window


def fail(message):
    sys.exit(f"drc_windows.py: {message}")


def window_cell(path, pitch, count):
    """The window's grid cell, or None for a clip with no drawn shape."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    limit = SMALL_UM / layout.dbu
    xs = []
    ys = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if box.width() <= limit and box.height() <= limit:
                xs.append(box.center().x * layout.dbu)
                ys.append(box.center().y * layout.dbu)
    if not xs:
        return None
    column = int(statistics.median(xs) // pitch)
    row = int(statistics.median(ys) // pitch)
    if not (0 <= column < count and 0 <= row < count):
        fail(f"{path}: the window lies outside the die")
    inside = sum(1 for x, y in zip(xs, ys)
                 if column * pitch - MARGIN_UM <= x <= (column + 1) * pitch + MARGIN_UM
                 and row * pitch - MARGIN_UM <= y <= (row + 1) * pitch + MARGIN_UM)
    if inside < 0.9 * len(xs):
        fail(f"{path}: only {inside} of {len(xs)} small shapes lie near window {column}, {row}")
    return column, row


def main():
    if len(sys.argv) < 4:
        fail(__doc__.strip().splitlines()[2])
    side = float(sys.argv[1])
    count = None
    covered = set()
    rows = []
    for folder in sys.argv[3:]:
        report = os.path.join(folder, "report.json")
        if not os.path.exists(report):
            fail(f"no report.json in {folder}")
        with open(report) as stream:
            check = json.load(stream)["checks"].get("drc")
        if not check:
            fail(f"{folder}: the run has no drc check")
        clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not clips:
            fail(f"{folder}: no window clips in drc/")
        noted = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in check["notes"]]
        noted = [match for match in noted if match]
        if not noted or int(noted[0].group(1)) != len(clips):
            fail(f"{folder}: {len(clips)} clips do not match the check's note on windows")
        total = int(noted[0].group(2))
        if count is None:
            count = int(round(total ** 0.5))
            pitch = side / count
        if count * count != total:
            fail(f"{folder}: {total} windows is not the square grid of the other runs")
        cells = set()
        empty = 0
        for clip in clips:
            cell = window_cell(clip, pitch, count)
            if cell is None:
                empty += 1
                continue
            if cell in cells:
                fail(f"{clip}: window {cell} appears twice in one run")
            cells.add(cell)
        new = len(cells - covered)
        covered |= cells
        name = os.path.basename(os.path.normpath(folder))
        print(f"{name}: drc {check['status']}, {check['figures']['drc_violations']['value']} violations, "
              f"{len(cells)} windows with shapes and {empty} without, {new} not covered before, "
              f"{len(covered)} in all")
        for column, row in sorted(cells):
            rows.append(f"{name}\t{check['status']}\t{column}\t{row}")
    with open(sys.argv[2], "w") as out:
        out.write(f"# Written by make drc-windows (scripts/drc_windows.py): {count} x {count} windows of {side} um\n")
        out.write("run\tverdict\tcolumn\trow\n")
        out.write("\n".join(rows) + "\n")
    print(f"covered {len(covered)} of {count * count} windows with shapes")


if __name__ == "__main__":
    main()
