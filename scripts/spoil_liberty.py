"""Copy a Liberty model with one output's clock-to-output delays raised."""
import re
import sys

source, target, port, added = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
start = text.find(f'pin("{port}")')
if start < 0:
    sys.exit(f"FAIL spoil: no pin {port} in {source}")
arc = text.find("timing_type : rising_edge;", start)
end = text.find("pin(", start + 1)
if arc < 0 or 0 <= end < arc:
    sys.exit(f"FAIL spoil: pin {port} has no clock-to-output arc")
spoiled = 0


def raise_values(match):
    global spoiled
    spoiled += 1
    values = ",".join(f"{float(value) + added:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


arc_end = text.find("\n      }\n", arc)
body = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', raise_values,
              text[arc:arc_end])
if spoiled != 2:
    sys.exit(f"FAIL spoil: found {spoiled} delay tables in the arc of {port}, not 2")
open(target, "w").write(text[:arc] + body + text[arc_end:])
print(f"spoiled {port}: clock-to-output raised by {added} ps")
