"""Copy a Liberty model without the setup and hold arcs of one input pin."""
import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
pin = re.search(rf'pin \({re.escape(port)}\) \{{', text)
if not pin:
    sys.exit(f"FAIL drop: no pin {port} in {source}")

# The pin's group, from its opening line to the matching brace
depth = 0
for end in range(pin.end() - 1, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
body = text[pin.end():end]

# Each timing group of the pin, dropped where it is a setup or hold arc
kept = []
dropped = 0
position = 0
for start in [match.start() for match in re.finditer(r"[ \t]*timing \(\) \{", body)]:
    if start < position:
        continue
    depth = 0
    for close in range(body.index("{", start), len(body)):
        depth += {"{": 1, "}": -1}.get(body[close], 0)
        if depth == 0:
            break
    group = body[start:close + 1]
    kept.append(body[position:start])
    if re.search(r"timing_type : (setup|hold)_rising;", group):
        dropped += 1
        position = close + 1
        if body[position:position + 1] == "\n":
            position += 1
    else:
        kept.append(group)
        position = close + 1
kept.append(body[position:])
if dropped != 2:
    sys.exit(f"FAIL drop: pin {port} has {dropped} setup and hold arcs, not 2")
open(target, "w").write(text[:pin.end()] + "".join(kept) + text[end:])
print(f"dropped {port}: its setup and hold arcs")
