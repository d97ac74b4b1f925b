#!/usr/bin/env python3
import re
import sys

# Moves one signal pin to the west edge and puts one supply pin on another layer.
source, target, signal, supply, layer = sys.argv[1:6]

with open(source) as handle:
    lines = handle.read().split("\n")

pin = None
moved = 0
relayered = 0
for number, line in enumerate(lines):
    head = re.match(r"\s*PIN\s+(\S+)", line)
    if head:
        pin = head.group(1)
    elif re.match(r"\s*END\s+" + re.escape(pin or "") + r"\s*$", line):
        pin = None
    elif pin == signal:
        rect = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if rect:
            width = float(rect.group(4)) - float(rect.group(2))
            lines[number] = f"{rect.group(1)}0 {rect.group(3)} {width:g} {rect.group(5)} ;"
            moved += 1
    elif pin == supply and re.match(r"\s*LAYER\s+\S+\s*;", line):
        lines[number] = re.sub(r"LAYER\s+\S+", f"LAYER {layer}", line)
        relayered += 1

if not moved or not relayered:
    sys.exit(f"misplace_lef_pins: {signal} or {supply} has no shape in {source}")
with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"misplace_lef_pins: {moved} shapes of {signal} moved to x = 0, {relayered} layers of {supply} set to {layer}")
