"""TopMetal1 signal wires at the top, read from the routed DEF and the technology LEF: how many nets
run over 1,000 um up the die on TopMetal1 and how many on a lower layer, which only the margins
and the gap beside the partitions would allow, and how many vertical TopMetal1 pieces lie on the
track grid that the partitions' open tracks share."""
import re
import sys

def_text = open(sys.argv[1]).read()
lef_text = open(sys.argv[2]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
layer = re.search(r"LAYER TopMetal1\b(.*?)END TopMetal1", lef_text, re.S).group(1)
pitch = round(float(re.search(r"PITCH\s+([\d.]+)", layer).group(1)) * units)
offset = round(float(re.search(r"OFFSET\s+([\d.]+)", layer).group(1)) * units)

section = def_text[def_text.index("\nNETS "):def_text.index("END NETS")]
long_top, long_lower, on_track, off_track = 0, [], 0, []
for block in section.split(";\n"):
    name = re.match(r"\s*- (\S+)", block)
    if not name:
        continue
    vertical = {}
    for layer_name, coords in re.findall(r"(?:ROUTED|NEW) (\S+) ((?:\( [^)]* \) ?)+)", block):
        points, last = [], None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", coords):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 or y0 == y1:
                continue
            vertical[layer_name] = vertical.get(layer_name, 0) + abs(y1 - y0)
            if layer_name == "TopMetal1":
                if (x0 - offset) % pitch == 0:
                    on_track += 1
                else:
                    off_track.append(f"{name.group(1)} at x = {x0 / units:.3f} um")
    if vertical.get("TopMetal1", 0) > 1000 * units:
        long_top += 1
    elif any(length > 1000 * units for length in vertical.values()):
        long_lower.append(name.group(1))

print(f"long vertical wires: {long_top} on TopMetal1, {len(long_lower)} on lower layers")
for net in long_lower[:10]:
    print(f"  lower: {net}")
print(f"TopMetal1 pieces: {on_track} on the track grid, {len(off_track)} off it")
for line in off_track[:10]:
    print(f"  off: {line}")
sys.exit(0 if long_top else 1)
