"""Align the macro clock rows of each corner into one table."""
import sys

target, output = sys.argv[1], sys.argv[2]
corners = [item.split("=", 1) for item in sys.argv[3:]]
rows = {}
for corner, path in corners:
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"FAIL macro table: {path}:{number}: line not understood")
            rows.setdefault(fields[0], {})[corner] = fields[1:]
if not rows:
    sys.exit("FAIL macro table: no macro clock pins")
missing = [pin for pin, by_corner in rows.items() if len(by_corner) != len(corners)]
if missing:
    sys.exit(f"FAIL macro table: {missing[0]} lacks a corner")

header = ["macro clock pin"]
for corner, _ in corners:
    header += [f"{corner} pin", f"{corner} flops", f"{corner} mean", f"{corner} range",
               f"{corner} offset", f"{corner} hold"]
table = []
for pin in sorted(rows):
    row = [pin]
    for corner, _ in corners:
        arrival, count, mean, low, high, hold = rows[pin][corner]
        offset = "-" if mean == "-" else f"{float(arrival) - float(mean):+.1f}"
        row += [arrival, count, mean, f"{low}..{high}", offset, hold]
    table.append(row)
widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]

with open(output, "w") as out:
    out.write(f"# Written by make {target}. Times in ps. Clock arrival midway between early and late; the flops\n")
    out.write("# are those that launch into the macro's inputs or capture from its outputs; offset is the pin's\n")
    out.write("# arrival less their mean; hold is the worst hold slack on those paths, an estimate, because the\n")
    out.write("# macros' only timing view is typical (tt_1.0_25.0) and serves both corners with a 10% derate.\n")
    for row in [header] + table:
        out.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
