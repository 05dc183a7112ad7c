"""Write the hand-off SDC of one mode from the timer's reading of the committed one."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="write_sdc output of the committed SDC, read before the clock tree")
parser.add_argument("source", help="the committed SDC")
parser.add_argument("output")
parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=TSV",
                    help="register clock arrivals of each corner (clock, pin, ps, mean ps)")
parser.add_argument("--at-edge", nargs="*", default=[], metavar="PORT",
                    help="ports whose delays count from the clock's edge and keep no reference pin")
args = parser.parse_args()

# REFERENCE PINS
# at_mean_arrival's rule across corners: the rising-edge register whose
# arrival lies nearest its clock's mean at every corner, ties by name.
arrivals = {}
means = {}
for item in args.arrivals:
    corner, path = item.split("=", 1)
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"FAIL handoff-sdc: {path}:{number}: line not understood")
            clock, pin, time, mean = fields[0], fields[1], float(fields[2]), float(fields[3])
            arrivals.setdefault(clock, {}).setdefault(pin, {})[corner] = time
            means[clock, corner] = mean
corners = [item.split("=", 1)[0] for item in args.arrivals]

chosen = {}
for clock, pins in sorted(arrivals.items()):
    ranked = sorted((max(abs(times[corner] - means[clock, corner]) for corner in corners), pin)
                    for pin, times in pins.items() if len(times) == len(corners))
    if not ranked:
        sys.exit(f"FAIL handoff-sdc: no register of {clock} has an arrival at every corner")
    chosen[clock] = ranked[0][1]

# CONSTRAINTS
# Continued lines are joined, write_sdc's banners and the driving cells left
# out, and every port delay gets its clock's reference pin, except on the
# ports that the constraints time from the clock's edge (--at-edge).
with open(args.base) as base:
    text = base.read().replace("\\\n", " ")
lines = []
delayed = 0
edge_ports = set()
for line in text.splitlines():
    line = re.sub(r"\s+", " ", line).strip()
    if not line or line.startswith("#") or line.startswith("set_driving_cell"):
        continue
    match = re.match(r"(set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*?)( \[get_ports .*)$", line)
    at_edge = match and re.fullmatch(r" \[get_ports \{(\S+)\}\]", match.group(3))
    if at_edge and at_edge.group(1) in args.at_edge:
        edge_ports.add(at_edge.group(1))
    elif match:
        if "-reference_pin" in line:
            sys.exit("FAIL handoff-sdc: the base SDC already has a reference pin")
        pin = chosen[match.group(2)].replace("\\", "")
        line = f"{match.group(1)} -reference_pin [get_pins {{{pin}}}]{match.group(3)}"
        delayed += 1
    lines.append(line)
if not delayed:
    sys.exit("FAIL handoff-sdc: no port delay in the base SDC")
missing = sorted(set(args.at_edge) - edge_ports)
if missing:
    sys.exit(f"FAIL handoff-sdc: no port delay of {' '.join(missing)} in the base SDC")

with open(args.output, "w") as out:
    out.write(f"# Written by make handoff-timing from {args.source}, read by the timer in its sign-off\n")
    out.write("# mode (SIGNOFF_MODE set) and written back flat, without the driving cells. at_mean_arrival\n")
    out.write("# is resolved to the register whose clock arrival lies nearest its clock's mean at every\n")
    out.write("# corner. Times in ps.\n")
    if edge_ports:
        out.write(f"# {', '.join(sorted(edge_ports))}: delays from the clock's edge at the pin, no reference pin.\n")
    out.write("#\n")
    out.write("# Reference register arrivals (ps), for a top that times the block by its Liberty model:\n")
    for clock in sorted(chosen):
        pin = chosen[clock]
        figures = ", ".join(f"{corner} {arrivals[clock][pin][corner]:.1f} (mean {means[clock, corner]:.1f})"
                            for corner in corners)
        out.write(f"#   {clock}: {pin.replace(chr(92), '')}: {figures}\n")
    out.write("\n")
    out.write("\n".join(lines))
    out.write("\n\n# Sign-off times the layout with propagated clocks\nset_propagated_clock [all_clocks]\n")
