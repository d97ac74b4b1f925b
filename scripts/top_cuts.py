"""Count the nets that cross each cut of the top's spine and arm, by layer and by group.

Usage: python3 scripts/top_cuts.py DEF [GUIDES]

Without GUIDES the wires are the DEF's routed segments. With a global router's guide file they are
its guide boxes, and the DEF gives the connectivity (a placed DEF serves).
"""
import collections
import re
import sys

VERTICAL = ("Metal2", "Metal4", "TopMetal1")
HORIZONTAL = ("Metal1", "Metal3", "Metal5")
OWN_NAME_GROUPS = (
    ("clock and reset", r"clk|rst"),
    ("scan", r"scan_"),
)
GROUPS = (
    ("pair sums", r"u_pair_"),
    ("host and source pins", r"u_src|host_|smp_"),
    ("bridge", r"u_bridge|apb_"),
    ("noise", r"u_noise"),
    ("final sum", r"u_final_sum"),
    ("output", r"u_output|dac_"),
    ("capture", r"u_cap_stage|cap_in|cap_out"),
)


def fail(message):
    sys.exit(f"top_cuts: {message}")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    tracks = collections.defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        tracks[(layer, axis)] = [int(start) + i * int(step) for i in range(int(count))]
    return text, units, die, tracks


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return [item for item in match.group(1).split(";\n") if item.strip()]


def partitions(text, master):
    boxes = []
    for item in sections(text, "COMPONENTS"):
        fields = item.split()
        if len(fields) > 2 and fields[2] == master:
            place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
            boxes.append((fields[1], int(place.group(1)), int(place.group(2))))
    if len(boxes) != 4:
        fail(f"expected four {master} instances, found {len(boxes)}")
    return boxes


def segments(item):
    """Routed wire segments of one net as (layer, x0, y0, x1, y1)."""
    result = []
    for route in re.split(r"\+ ROUTED|\bNEW\b", item)[1:]:
        fields = route.split()
        if not fields:
            continue
        layer = fields[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route)
        previous = None
        for x, y in points:
            if previous is None:
                current = (int(x), int(y))
            else:
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                result.append((layer, previous[0], previous[1], current[0], current[1]))
            previous = current
    return result


def special_spans(text):
    """Supply wire spans per layer as (layer, x0, y0, x1, y1) with their width."""
    spans = []
    for item in sections(text, "SPECIALNETS"):
        for route in re.split(r"\+ ROUTED|\bNEW\b", item)[1:]:
            fields = route.split()
            if len(fields) < 2 or not fields[1].isdigit():
                continue
            layer, half = fields[0], int(fields[1]) // 2
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route)
            if len(points) != 2:
                continue
            x0, y0 = int(points[0][0]), int(points[0][1])
            x1 = x0 if points[1][0] == "*" else int(points[1][0])
            y1 = y0 if points[1][1] == "*" else int(points[1][1])
            spans.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return spans


def guide_boxes(path):
    """Guide boxes of each net as (layer, x0, y0, x1, y1)."""
    boxes = collections.defaultdict(list)
    name = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            name = fields[0]
        elif len(fields) == 5:
            x0, y0, x1, y1 = (int(v) for v in fields[:4])
            boxes[name].append((fields[4], x0, y0, x1, y1))
    if not boxes:
        fail(f"no guides in {path}")
    return boxes


def placement_groups(text):
    """Placement group of each instance, from the DEF's GROUPS section."""
    members = {}
    match = re.search(r"^GROUPS \d+ ;\n(.*?)^END GROUPS", text, re.S | re.M)
    if match:
        for item in match.group(1).split(";\n"):
            fields = item.split("+")[0].split()
            if len(fields) > 2 and fields[0] == "-":
                for inst in fields[2:]:
                    members[inst] = fields[1]
    return members


def group_of(names):
    for group, pattern in OWN_NAME_GROUPS:
        if re.search(pattern, names[0]):
            return group
    for group, pattern in GROUPS:
        if any(re.search(pattern, name) for name in names):
            return group
    return "other"


def net_owners(nets, masters):
    """Names that tell a net's group: its own, its cells' and, through buffers and inverters, their
    neighbours' names, since repair buffers and synthesized gates carry no module name."""
    pins = {}
    by_cell = collections.defaultdict(set)
    for item in nets:
        fields = item.split()
        name = fields[1]
        cells = [cell for cell, _ in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0]) if cell != "PIN"]
        ports = [pin for cell, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0]) if cell == "PIN"]
        pins[name] = (cells, ports)
        for cell in cells:
            by_cell[cell].add(name)
    passing = re.compile(r"sg13g2_(buf|inv|dly|antenna)")
    owners = {}
    for name, (cells, ports) in pins.items():
        found = [name] + ports + cells
        seen = {name}
        frontier = [cell for cell in cells if passing.match(masters.get(cell, ""))]
        for _ in range(8):
            following = []
            for cell in frontier:
                for other in by_cell[cell]:
                    if other in seen:
                        continue
                    seen.add(other)
                    other_cells, other_ports = pins[other]
                    found += [other] + other_ports + other_cells
                    following += [c for c in other_cells if passing.match(masters.get(c, ""))]
            frontier = following
        owners[name] = found
    return owners


def main():
    if len(sys.argv) < 2:
        fail("usage: top_cuts.py DEF [GUIDES]")
    master = "tsg_source"
    text, units, die, tracks = read_def(sys.argv[1])
    boxes = partitions(text, master)
    xs = sorted({x for _, x, _ in boxes})
    ys = sorted({y for _, _, y in boxes})
    margin_x, margin_y = xs[0], ys[0]
    part_w = die[2] - xs[1] - margin_x
    part_h = die[3] - ys[1] - margin_y
    spine = (xs[0] + part_w, xs[1])
    arm = (ys[0] + part_h, ys[1])
    print(f"die {die[2] / units:.2f} x {die[3] / units:.2f} um, partition {part_w / units:.2f} x {part_h / units:.2f} um")
    print(f"spine x {spine[0] / units:.2f} to {spine[1] / units:.2f} um, arm y {arm[0] / units:.2f} to {arm[1] / units:.2f} um")

    # (name, orientation of the cut line, fixed coordinate, span along the line, layers that cross it)
    middle_west = (margin_x + spine[0]) // 2
    middle_east = (spine[1] + die[2] - margin_x) // 2
    cuts = [
        ("arm north edge, in the spine", "y", arm[1], spine, VERTICAL),
        ("arm south edge, in the spine", "y", arm[0], spine, VERTICAL),
        ("arm at the spine's west side", "x", spine[0], arm, HORIZONTAL),
        ("arm at the spine's east side", "x", spine[1], arm, HORIZONTAL),
        ("arm, middle of the west half", "x", middle_west, arm, HORIZONTAL),
        ("arm, middle of the east half", "x", middle_east, arm, HORIZONTAL),
        ("spine, middle of the north half", "y", (arm[1] + die[3] - margin_y) // 2, spine, VERTICAL),
        ("spine, middle of the south half", "y", (margin_y + arm[0]) // 2, spine, VERTICAL),
    ]

    supplies = special_spans(text)
    nets = sections(text, "NETS")
    masters = {}
    for item in sections(text, "COMPONENTS"):
        fields = item.split()
        masters[fields[1]] = fields[2]
    owners = net_owners(nets, masters)
    members = placement_groups(text)
    by_placement = "--placement" in sys.argv
    sys.argv = [arg for arg in sys.argv if arg != "--placement"]
    if len([arg for arg in sys.argv if arg != "--placement"]) > 2:
        guides = guide_boxes(sys.argv[2])
        guides_used = True
        routed = [(item.split()[1], guides.get(item.split()[1], [])) for item in nets]
    else:
        guides_used = False
        routed = [(item.split()[1], segments(item)) for item in nets]

    # A guide box covers whole routing cells, so it crosses a cut only if it reaches a cell beyond it
    # on either side. A routed segment needs only to pass the cut.
    reach = 7200 * units // 1000 if guides_used else 0
    for title, axis, at, span, layers in cuts:
        per_layer = collections.Counter()
        per_group = collections.Counter()
        crossing = set()
        for name, wires in routed:
            for layer, x0, y0, x1, y1 in wires:
                if layer not in layers:
                    continue
                if axis == "y":
                    crosses = min(y0, y1) < at - reach and max(y0, y1) > at + reach and span[0] <= (x0 + x1) / 2 <= span[1]
                else:
                    crosses = min(x0, x1) < at - reach and max(x0, x1) > at + reach and span[0] <= (y0 + y1) / 2 <= span[1]
                if crosses:
                    per_layer[layer] += 1
                    if name not in crossing:
                        crossing.add(name)
                        if by_placement:
                            cells = {members.get(n, "free") for n in owners[name][1:] if n in masters}
                            per_group["/".join(sorted(cells)) or "ports"] += 1
                        else:
                            per_group[group_of(owners[name])] += 1
        free_total = 0
        layer_text = []
        for layer in layers:
            grid = tracks.get((layer, "X" if axis == "y" else "Y"), [])
            positions = [p for p in grid if span[0] < p < span[1]]
            blocked = 0
            for p in positions:
                for s_layer, sx0, sy0, sx1, sy1 in supplies:
                    if s_layer != layer:
                        continue
                    if axis == "y" and sx0 <= p <= sx1 and sy0 <= at <= sy1:
                        blocked += 1
                        break
                    if axis == "x" and sy0 <= p <= sy1 and sx0 <= at <= sx1:
                        blocked += 1
                        break
            free = len(positions) - blocked
            free_total += free
            layer_text.append(f"{layer} {per_layer[layer]}/{free}")
        share = 100.0 * len(crossing) / free_total if free_total else float("nan")
        print(f"{title}: {len(crossing)} nets on {free_total} free tracks ({share:.0f}%); " + ", ".join(layer_text))
        print("    " + ", ".join(f"{group} {count}" for group, count in per_group.most_common()))


if __name__ == "__main__":
    main()
