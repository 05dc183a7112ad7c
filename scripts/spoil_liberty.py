"""Copy a Liberty model with one output's delays raised: its clock-to-output
arc, or with a fifth argument the arc from that input pin (a reset's)."""
import re
import sys

source, target, port, added = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
related = sys.argv[5] if len(sys.argv) > 5 else None
text = open(source).read()
pin = re.search(rf'pin \({re.escape(port)}\) \{{', text)
if not pin:
    sys.exit(f"FAIL spoil: no pin {port} in {source}")
marker = f'related_pin : "{related}";' if related else "timing_type : rising_edge;"
arc = text.find(marker, pin.end())
following = re.compile(r"\bpin \(").search(text, pin.end())
if arc < 0 or (following and following.start() < arc):
    kind = f"arc from {related}" if related else "clock-to-output arc"
    sys.exit(f"FAIL spoil: pin {port} has no {kind}")

# The arc's timing group, from its opening line to the matching brace
start = text.rfind("timing () {", pin.end(), arc)
depth = 0
for end in range(start, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if text[end] == "}" and depth == 0:
        break
spoiled = 0


def raise_values(match):
    global spoiled
    spoiled += 1
    values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + added:.4f}", match.group(2))
    return match.group(1) + values + match.group(3)


body = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{.*?values\()(.*?)(\);)', raise_values, text[start:end], flags=re.S)
if spoiled != 2:
    sys.exit(f"FAIL spoil: found {spoiled} delay tables in the arc of {port}, not 2")
open(target, "w").write(text[:start] + body + text[end:])
what = f"delay from {related}" if related else "clock-to-output"
print(f"spoiled {port}: {what} raised by {added} ps")
