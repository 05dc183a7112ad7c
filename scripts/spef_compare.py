import sys
from statistics import median


def net_caps(path):
    """Total capacitance of each net (pF), by its name."""
    names = {}
    caps = {}
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                _, net, cap = line.split()[:3]
                caps[names.get(net, net).replace("\\", "")] = float(cap)
    if not caps:
        sys.exit(f"FAIL spef-compare: no *D_NET in {path}")
    return caps


ours = net_caps(sys.argv[1])
reference = net_caps(sys.argv[2])
common = sorted(set(ours) & set(reference))
ratios = [ours[name] / reference[name] for name in common if reference[name] > 0]
total_ours = sum(ours[name] for name in common)
total_reference = sum(reference[name] for name in common)
print(f"nets          {len(ours)} ours, {len(reference)} reference, {len(common)} in both")
print(f"total cap     {total_ours:.3f} pF ours, {total_reference:.3f} pF reference ({100 * (total_ours / total_reference - 1):+.2f}%)")
print(f"net ratio     median {median(ratios):.4f}, min {min(ratios):.4f}, max {max(ratios):.4f}")
worst = sorted(common, key=lambda name: -abs(ours[name] - reference[name]))[:5]
for name in worst:
    print(f"largest diff  {name}: {1000 * ours[name]:.2f} fF ours, {1000 * reference[name]:.2f} fF reference")
