#!/usr/bin/env python3
"""Compare the flow's estimated parasitics with an extraction, net by net."""

import argparse
import re
import statistics
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}
CLASSES = ["clock", "data", "hold"]
WORST = 500  # the extraction's worst endpoints compared; rc_compare.tcl's MATCH_COUNT


def fail(message):
    print(f"FAIL rc_compare: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ROUTED LAYOUT
def read_def(path):
    """Per net: use, rule, instances, routed length per layer (um) and cuts per via layer."""
    nets = {}
    via_cuts = {}
    units = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                units = float(words[3])
            elif words[0] == "VIAS":
                section = "vias"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "NETS"):
                section = None
            elif section == "vias" and words[0] == "-":
                cuts = [word for word in words if re.fullmatch(r"V\d", word)]
                if cuts:
                    via_cuts[words[1]] = cuts[0]
            elif section == "nets":
                if words[0] == "-":
                    net = {"use": "SIGNAL", "rule": None, "insts": set(),
                           "length": dict.fromkeys(LAYERS, 0.0), "cuts": {}}
                    nets[plain(words[1])] = net
                    rest = words[2:]
                else:
                    rest = words
                parse_net_words(net, rest, via_cuts, units)
    if units is None or not nets:
        fail(f"{path}: no UNITS or no NETS section")
    return nets


def parse_net_words(net, words, via_cuts, units):
    index = 0
    layer = None
    point = None
    while index < len(words):
        word = words[index]
        if word == "(" and index + 3 < len(words) and words[index + 3] == ")" and layer is None:
            net["insts"].add(plain(words[index + 1]))
            index += 4
            continue
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "USE":
                net["use"] = words[index + 2]
            elif keyword == "NONDEFAULTRULE":
                net["rule"] = words[index + 2]
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                layer = words[index + 2]
                point = None
                index += 3
                continue
            index += 2
            continue
        if word == "NEW":
            layer = words[index + 1]
            point = None
            index += 2
            continue
        if layer is not None and word == "(":
            x, y = words[index + 1], words[index + 2]
            if point is None:
                point = (float(x), float(y))
            else:
                new = (point[0] if x == "*" else float(x), point[1] if y == "*" else float(y))
                if layer in net["length"]:
                    net["length"][layer] += (abs(new[0] - point[0]) + abs(new[1] - point[1])) / units
                point = new
            closing = words.index(")", index)
            index = closing + 1
            continue
        if word == "RECT" and layer is not None:
            index = words.index(")", index) + 1
            continue
        if layer is not None and word not in (";", "VIRTUAL", "MASK"):
            cut = via_cuts.get(word)
            match = re.fullmatch(r"(?i)via(\d)(\d).*", word)
            if cut is None and match:
                cut = "V" + min(match.group(1), match.group(2))
            if cut is not None:
                net["cuts"][cut] = net["cuts"].get(cut, 0) + 1
        index += 1


# SPEF
def read_spef(path, ids=None, insts=None):
    """Per net: total capacitance (fF) and the sum of its resistors (ohm).

    Without a name map, nets are numbered by their database id and instances
    follow them; the cell names of the first connections check that reading.
    """
    names = {}
    checked = 0
    totals = {}
    c_scale = r_scale = None
    net = None
    in_res = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                net = words[1]
                totals[net] = [float(words[2]) * c_scale, 0.0]
                in_res = False
            elif insts is not None and checked < 1000 and line.startswith("*I "):
                words = line.split()
                number = int(words[1][1:].split(":")[0]) - len(ids)
                if insts.get(str(number), (None, None))[1] != words[-1]:
                    fail(f"{path}: instance {words[1]} is no {words[-1]}; the numbering is not understood")
                checked += 1
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                in_res = False
                net = None
            elif in_res and net is not None:
                words = line.split()
                if len(words) >= 4:
                    totals[net][1] += float(words[3]) * r_scale
            elif net is None and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                    names[words[0]] = plain(words[1])
    if c_scale is None or r_scale is None or not totals:
        fail(f"{path}: no units or no nets")
    lookup = ids if ids is not None else names
    result = {}
    for key, value in totals.items():
        name = lookup.get(key.lstrip("*") if ids is not None else key)
        if name is None:
            name = plain(key)
        result[name] = value
    return result


def read_names(path):
    ids = {}
    insts = {}
    with open(path) as handle:
        for line in handle:
            kind, number, name, master = line.rstrip("\n").split("\t")
            if kind == "net":
                ids[number] = plain(name)
            else:
                insts[number] = (plain(name), master)
    if not ids or not insts:
        fail(f"{path}: no nets or no instances")
    return ids, insts


# CLASSES
def net_class(net):
    if net["use"] == "CLOCK":
        return "clock"
    if net["use"] != "SIGNAL":
        return None
    if any(re.fullmatch(r"hold\d+", inst) for inst in net["insts"]):
        return "hold"
    return "data"


def compare(nets, extracted, estimates):
    """Rows of class, source, count, summed C and R, and the medians of the per-net ratios."""
    rows = []
    for kind in CLASSES:
        members = [name for name, net in nets.items()
                   if net_class(net) == kind and name in extracted and extracted[name][0] > 0
                   and sum(net["length"].values()) > 0]
        if not members:
            fail(f"no {kind} nets in both the layout and the extraction")
        for source, values in estimates.items():
            common = [name for name in members if name in values and values[name][0] > 0]
            if len(common) < 0.9 * len(members):
                fail(f"{source}: only {len(common)} of {len(members)} {kind} nets estimated")
            c_est = sum(values[name][0] for name in common)
            c_ext = sum(extracted[name][0] for name in common)
            r_est = sum(values[name][1] for name in common)
            r_ext = sum(extracted[name][1] for name in common)
            c_ratio = statistics.median(values[name][0] / extracted[name][0] for name in common)
            r_ratio = statistics.median(values[name][1] / extracted[name][1] for name in common
                                        if extracted[name][1] > 0)
            rows.append((kind, source, len(common), c_est, c_ext, c_est / c_ext, c_ratio,
                         r_est, r_ext, r_est / r_ext, r_ratio))
    return rows


# FIT
def fit_layers(nets, extracted):
    """Least squares of each net's extracted C, and R less its cuts, on its routed length per layer."""
    names = [name for name, net in nets.items()
             if net_class(net) in ("data", "hold") and net["rule"] is None and name in extracted
             and sum(net["length"].values()) > 1.0]
    lengths = numpy.array([[nets[name]["length"][layer] for layer in LAYERS] for name in names])
    capacitance = numpy.array([extracted[name][0] for name in names])
    cut_ohms = numpy.array([sum(CUT_OHMS.get(cut, 0.0) * count for cut, count in nets[name]["cuts"].items())
                            for name in names])
    resistance = numpy.array([extracted[name][1] for name in names]) - cut_ohms
    c_per_um = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    r_per_um = numpy.linalg.lstsq(lengths, resistance, rcond=None)[0]
    c_fit = lengths @ c_per_um
    r_fit = lengths @ r_per_um + cut_ohms
    c_error = numpy.median(numpy.abs(c_fit - capacitance) / capacitance)
    r_error = numpy.median(numpy.abs(r_fit - resistance - cut_ohms) / numpy.maximum(resistance + cut_ohms, 1e-9))
    share = lengths.sum(axis=0) / lengths.sum()
    return names, c_per_um, r_per_um, share, c_error, r_error


def fit_wire(nets, extracted, estimate, kind, old_c, old_r):
    """One value per um for placement estimates: extracted C and R on the length that the estimate saw."""
    pairs = [(estimate[name], extracted[name]) for name, net in nets.items()
             if net_class(net) in kind and name in extracted and name in estimate and estimate[name][0] > 0]
    length_c = numpy.array([pair[0][0] / old_c for pair in pairs])
    length_r = numpy.array([pair[0][1] / old_r for pair in pairs])
    c_ext = numpy.array([pair[1][0] for pair in pairs])
    r_ext = numpy.array([pair[1][1] for pair in pairs])
    c_per_um = float(length_c @ c_ext / (length_c @ length_c))
    r_per_um = float(length_r @ r_ext / (length_r @ length_r))
    return len(pairs), c_per_um, r_per_um


# TIMING
def read_tsv(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]


def read_endpoints(path):
    endpoints = {}
    with open(path) as handle:
        for line in handle:
            name, slack = line.rstrip("\n").split("\t")
            # An endpoint in several path groups is listed once a group.
            endpoints[name] = min(float(slack), endpoints.get(name, float("inf")))
    if not endpoints:
        fail(f"{path}: no endpoints")
    return endpoints


def print_timing(estimates, extracted, report):
    """Worst slack and clock arrival by source and corner, then the spread over the critical endpoints."""
    rows = read_tsv(f"{estimates}/timing.tsv") + read_tsv(f"{extracted}/timing.tsv")
    if len(rows) != 12:
        fail(f"expected 12 timing rows in {estimates} and {extracted}, found {len(rows)}")
    print("\nTIMING (worst slack in ps by corner; late clock arrival at slow)")
    print(f"{'parasitics':15} {'setup SS':>8} {'hold FF':>8} {'hold SS':>8} {'setup FF':>8} {'insertion':>10} "
          f"{'mean clk':>9}  worst setup SS / hold FF endpoint")
    checks = (("slow", "max"), ("fast", "min"), ("slow", "min"), ("fast", "max"))
    for source in ("placement", "global_routing", "extracted"):
        found = [next(row for row in rows if row["source"] == source and row["corner"] == corner and row["check"] == check)
                 for corner, check in checks]
        slacks = " ".join(f"{float(row['slack_ps']):8.1f}" for row in found)
        print(f"{source:15} {slacks} {float(found[0]['insertion_ps']):10.1f} {float(found[0]['mean_arrival_ps']):9.1f}  "
              f"{found[0]['endpoint']} / {found[1]['endpoint']}")
    if report:
        import json
        with open(report) as handle:
            figures = json.load(handle)["figures"]
        keys = ("setup_slack_func_SS_ns", "hold_slack_func_FF_ns", "hold_slack_func_SS_ns", "setup_slack_func_FF_ns",
                "clock_arrival_clk_func_SS_ns")
        if any(key not in figures for key in keys):
            fail(f"{report}: no {', '.join(keys)}")
        slacks = " ".join(f"{figures[key] * 1e3:8.1f}" for key in keys[:4])
        print(f"{'sign-off':15} {slacks} {'':10} {figures[keys[4]] * 1e3:9.1f}  "
              "(its own reading; mean arrival midway between early and late)")

    print(f"\nCRITICAL ENDPOINTS (estimate less extraction over the {WORST} worst extracted endpoints, ps;")
    print("the estimate timed at each of them by name; 'unlisted': not among the estimate's own worst endpoints)")
    print(f"{'estimate':15} {'check':10} {'nets':>5} {'unlisted':>8} {'median':>7} {'p5':>7} {'p95':>7} {'p99':>7} "
          f"{'max':>7}  worst endpoint")
    for source in ("placement", "global_routing"):
        for corner, check, label in (("slow", "max", "setup SS"), ("fast", "min", "hold FF")):
            listed = read_endpoints(f"{estimates}/endpoints_{source}_{corner}_{check}.tsv")
            estimate = read_endpoints(f"{estimates}/matched_{source}_{corner}_{check}.tsv")
            truth = read_endpoints(f"{extracted}/endpoints_extracted_{corner}_{check}.tsv")
            if len(truth) < WORST:
                fail(f"{label}: only {len(truth)} extracted endpoints")
            worst = sorted(truth, key=truth.get)[:WORST]
            missing = [name for name in worst if name not in estimate]
            if missing:
                fail(f"{source} {label}: {len(missing)} of the {WORST} worst extracted endpoints have no estimate "
                     f"(first {missing[0]})")
            unlisted = sum(1 for name in worst if name not in listed)
            spread = sorted((estimate[name] - truth[name], name) for name in worst)
            values = [value for value, _ in spread]
            count = len(values)
            print(f"{source:15} {label:10} {count:5d} {unlisted:8d} {statistics.median(values):7.1f} "
                  f"{values[count // 20]:7.1f} {values[count * 95 // 100]:7.1f} {values[count * 99 // 100]:7.1f} "
                  f"{values[-1]:7.1f}  {spread[-1][1]}")


def read_rc(path):
    """The set_layer_rc and set_wire_rc values of an RC script, in ohm and fF per um."""
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc") or "-via" in words:
                continue
            options = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else {}
            if words[0] == "set_layer_rc":
                key = options.get("-layer")
            else:
                key = "clock" if "-clock" in words else "signal"
                rest = [word for word in words[1:] if word not in ("-clock", "-signal")]
                options = dict(zip(rest[0::2], rest[1::2]))
            if key and "-resistance" in options and "-capacitance" in options:
                values[key] = (float(options["-resistance"]) * 1e3, float(options["-capacitance"]))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the layout that was extracted")
    parser.add_argument("extracted", help="the extraction's SPEF")
    parser.add_argument("estimates", help="folder of rc_compare.tcl on the estimates")
    parser.add_argument("extracted_timing", help="folder of rc_compare.tcl on the extraction")
    parser.add_argument("rc", help="the RC script that the estimates used")
    parser.add_argument("--report", help="sign-off's report.json, for its own slack")
    parser.add_argument("--clock-layer", help="layer whose values set_wire_rc -clock took in the estimates")
    args = parser.parse_args()

    nets = read_def(args.def_file)
    extracted = read_spef(args.extracted)
    ids, insts = read_names(f"{args.estimates}/names.tsv")
    estimates = {source: read_spef(f"{args.estimates}/estimate_{source}_slow.spef", ids, insts)
                 for source in ("placement", "global_routing")}
    matched = sum(1 for name in nets if name in extracted)
    if matched < 0.95 * len(nets):
        fail(f"only {matched} of {len(nets)} routed nets found in {args.extracted}")
    used = read_rc(args.rc)
    if args.clock_layer:
        used["clock"] = used[args.clock_layer]
    missing = [key for key in LAYERS + ["signal", "clock"] if key not in used]
    if missing:
        fail(f"{args.rc}: no values for {', '.join(missing)}")

    print("NET CLASSES (estimate against extraction; C in fF, R in ohm)")
    print(f"{'class':6} {'estimate':15} {'nets':>6} {'C est':>10} {'C ext':>10} {'C sum':>6} {'C med':>6} "
          f"{'R est':>11} {'R ext':>11} {'R sum':>6} {'R med':>6}")
    for row in compare(nets, extracted, estimates):
        print("{:6} {:15} {:6d} {:10.0f} {:10.0f} {:6.3f} {:6.3f} {:11.0f} {:11.0f} {:6.3f} {:6.3f}".format(*row))

    print_timing(args.estimates, args.extracted_timing, args.report)

    names, c_per_um, r_per_um, share, c_error, r_error = fit_layers(nets, extracted)
    print(f"\nLAYER FIT ({len(names)} data and hold nets on default rules; median error C {c_error:.1%}, R {r_error:.1%})")
    print(f"{'layer':6} {'share':>6} {'C fit':>8} {'C used':>8} {'ratio':>6} {'R fit':>8} {'R used':>8} {'ratio':>6}"
          "   (fF/um, ohm/um)")
    for layer, part, cap, res in zip(LAYERS, share, c_per_um, r_per_um):
        if cap <= 0 or res <= 0:
            fail(f"{layer}: fitted value not positive")
        print(f"{layer:6} {part:6.1%} {cap:8.4f} {used[layer][1]:8.4f} {used[layer][1] / cap:6.3f} "
              f"{res:8.2f} {used[layer][0]:8.2f} {used[layer][0] / res:6.3f}")
    for label, kind in (("signal", ("data", "hold")), ("clock", ("clock",))):
        count, cap, res = fit_wire(nets, extracted, estimates["placement"], kind, used[label][1], used[label][0])
        print(f"{label:6} {count:6d} {cap:8.4f} {used[label][1]:8.4f} {used[label][1] / cap:6.3f} "
              f"{res:8.2f} {used[label][0]:8.2f} {used[label][0] / res:6.3f}   (on the placement estimate's length)")


if __name__ == "__main__":
    main()
