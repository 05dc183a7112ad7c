"""Copy a Liberty model with one output's clock-to-output delays raised."""
import re
import sys

source, target, port, added = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
pin = re.search(rf'pin \({re.escape(port)}\) \{{', text)
if not pin:
    sys.exit(f"FAIL spoil: no pin {port} in {source}")
arc = text.find("timing_type : rising_edge;", pin.end())
following = re.compile(r"\bpin \(").search(text, pin.end())
if arc < 0 or (following and following.start() < arc):
    sys.exit(f"FAIL spoil: pin {port} has no clock-to-output arc")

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
print(f"spoiled {port}: clock-to-output raised by {added} ps")
