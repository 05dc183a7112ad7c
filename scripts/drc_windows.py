#!/usr/bin/env python3
"""List the die windows that sign-off's DRC runs covered.

Usage: drc_windows.py SIDE_UM OUT_TSV RUN_FOLDER...

Each run folder is the --out folder of a `signoff run --only drc`. The deck
runs on one clipped GDS a window (drc/windowN.gds), which keeps whole every
shape that reaches into the window. The window is the cell of a COUNT x
COUNT grid over the die (COUNT squared is the check's window count) that
the most shapes of the clip reach.
A clip with no drawn shape, whose shapes reach several cells equally, in
which no cell is reached by SHARE of the shapes (a few long wires across
the window), or whose cell another clip of the run already holds (a few
cells at the edge of an empty region can fill the clips of two windows
alike) is counted apart and covers nothing here. OUT_TSV gets one
row a run and window, and the last line of the output gives the windows
covered by all runs together.
"""
import glob
import json
import multiprocessing
import os
import re
import sys

import klayout.db as kdb
import numpy

MARGIN_UM = 1.0    # the clip's reach beyond its window
JOBS = int(os.environ.get("DRC_WINDOWS_JOBS", "4"))
SHARE = 0.95       # the cells that reach into a window are kept whole


AMBIGUOUS = "ambiguous"


def fail(message):
    sys.exit(f"drc_windows.py: {message}")


def window_cell(path, pitch, count):
    """The window's grid cell, or None for a clip with no drawn shape.

    A clip keeps whole every shape and cell that reaches into its window, so
    the window is the grid cell that the most shapes reach, within the clip's
    margin, and at least SHARE of them. Where several cells tie, or none
    reaches SHARE, the clip cannot tell its window.
    """
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    reach = numpy.zeros((count + 1, count + 1), dtype=numpy.int64)
    shapes = 0
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.bbox().to_dtype(layout.dbu)
            if box.width() >= 0.9 * count * pitch and box.height() >= 0.9 * count * pitch:
                continue
            first_column = max(0, int((box.left - MARGIN_UM) // pitch))
            last_column = min(count - 1, int((box.right + MARGIN_UM) // pitch))
            first_row = max(0, int((box.bottom - MARGIN_UM) // pitch))
            last_row = min(count - 1, int((box.top + MARGIN_UM) // pitch))
            reach[first_column, first_row] += 1
            reach[last_column + 1, first_row] -= 1
            reach[first_column, last_row + 1] -= 1
            reach[last_column + 1, last_row + 1] += 1
            shapes += 1
    if not shapes:
        return None
    reach = reach.cumsum(axis=0).cumsum(axis=1)[:count, :count]
    most = int(reach.max())
    cells = [tuple(int(value) for value in cell) for cell in numpy.argwhere(reach == most)]
    if most < SHARE * shapes or len(cells) > 1:
        return AMBIGUOUS
    return cells[0]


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
        unknown = 0
        with multiprocessing.Pool(JOBS) as pool:
            found = pool.starmap(window_cell, [(clip, pitch, count) for clip in clips])
        for clip, cell in zip(clips, found):
            if cell is None:
                empty += 1
                continue
            if cell == AMBIGUOUS:
                unknown += 1
                continue
            if cell in cells:
                unknown += 1
                continue
            cells.add(cell)
        new = len(cells - covered)
        covered |= cells
        name = os.path.basename(os.path.normpath(folder))
        print(f"{name}: drc {check['status']}, {check['figures']['drc_violations']['value']} violations, "
              f"{len(cells)} windows told apart, {unknown} not, {empty} without shapes, {new} not covered before, "
              f"{len(covered)} in all")
        for column, row in sorted(cells):
            rows.append(f"{name}\t{check['status']}\t{column}\t{row}")
    with open(sys.argv[2], "w") as out:
        out.write(f"# Written by make drc-windows (scripts/drc_windows.py): {count} x {count} windows of {side} um\n")
        out.write("run\tverdict\tcolumn\trow\n")
        out.write("\n".join(rows) + "\n")
    print(f"covered {len(covered)} of {count * count} windows")
    # The L: the die less its north-east quarter, which the count splits
    # evenly. Its windows that no run drew, where DRC_WINDOWS_UNDRAWN asks.
    undrawn_file = os.environ.get("DRC_WINDOWS_UNDRAWN")
    if undrawn_file:
        if count % 2:
            fail(f"{count} windows a side do not split the die's quarters")
        half = count // 2
        in_l = [(column, row) for column in range(count) for row in range(count)
                if not (column >= half and row >= half)]
        undrawn = [cell for cell in in_l if cell not in covered]
        with open(undrawn_file, "w") as out:
            out.write(f"# Written by make drc-windows (scripts/drc_windows.py): the windows of the L that no run drew, "
                      f"{count} x {count} windows of {side} um, column and row from the south-west\n")
            out.write("column\trow\tx_um\ty_um\n")
            for column, row in undrawn:
                out.write(f"{column}\t{row}\t{column * pitch:.2f}\t{row * pitch:.2f}\n")
        print(f"the L has {len(in_l)} windows: {len(in_l) - len(undrawn)} drawn, {len(undrawn)} never drawn")


if __name__ == "__main__":
    main()
