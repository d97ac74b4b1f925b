#!/usr/bin/env python3
import re
import sys

# Makes the late clock-to-output arc of one output pin slower by a fixed amount. The timing view keeps
# early times in the timing groups with an sdf_cond, so the late arc is the group without one.
source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

with open(source) as handle:
    text = handle.read()


def group_end(start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit(f"shift_liberty_arc: unbalanced braces in {source}")


head = re.search(r'\n\s*pin\("?' + re.escape(pin) + r'"?\)\s*', text)
if not head:
    sys.exit(f"shift_liberty_arc: no pin {pin} in {source}")
pin_end = group_end(head.end())

# LATE ARC
late = None
for timing in re.finditer(r"timing\s*\(\s*\)\s*", text[:pin_end]):
    if timing.start() < head.end():
        continue
    end = group_end(timing.end())
    group = text[timing.end():end]
    if "sdf_cond" not in group and re.search(r"timing_type\s*:\s*rising_edge", group):
        late = (timing.end(), end)
        break
if late is None:
    sys.exit(f"shift_liberty_arc: {pin} has no late clock-to-output arc")


def shifted(table):
    numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda value: f"{float(value.group()) + shift:.5f}", table.group(2))
    return table.group(1) + numbers + table.group(3)


start, end = late
body = re.sub(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\()([^)]*)(\))", shifted, text[start:end])
with open(target, "w") as handle:
    handle.write(text[:start] + body + text[end:])
print(f"shift_liberty_arc: late clock-to-output arc of {pin} made {shift} ns slower")
