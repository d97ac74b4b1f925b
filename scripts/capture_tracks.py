"""TopMetal1 signal wires at the top, read from the routed DEF: how many vertical pieces lie on the
TopMetal1 track grid (pitch and offset from the technology LEF), which the partitions' open tracks
share, and how many lie off it."""
import re
import sys

def_text = open(sys.argv[1]).read()
lef_text = open(sys.argv[2]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
layer = re.search(r"LAYER TopMetal1\b(.*?)END TopMetal1", lef_text, re.S).group(1)
pitch = round(float(re.search(r"PITCH\s+([\d.]+)", layer).group(1)) * units)
offset = round(float(re.search(r"OFFSET\s+([\d.]+)", layer).group(1)) * units)

section = def_text[def_text.index("\nNETS "):def_text.index("END NETS")]
nets, on_track, off_track, length = set(), 0, [], 0
for block in section.split(";\n"):
    name = re.match(r"\s*- (\S+)", block)
    if not name:
        continue
    for layer_name, coords in re.findall(r"(?:ROUTED|NEW) (\S+) ((?:\( [^)]* \) ?)+)", block):
        if layer_name != "TopMetal1":
            continue
        points, last = [], None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", coords):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 or y0 == y1:
                continue
            nets.add(name.group(1))
            length += abs(y1 - y0)
            if (x0 - offset) % pitch == 0:
                on_track += 1
            else:
                off_track.append(f"{name.group(1)} at x = {x0 / units:.3f} um")

print(f"TopMetal1 signal wires: {len(nets)} nets, {length / units:,.0f} um vertical, "
      f"{on_track} pieces on the track grid, {len(off_track)} off it")
for line in off_track[:20]:
    print("  " + line)
sys.exit(0 if nets else 1)
