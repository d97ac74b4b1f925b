#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def fail(message):
    sys.exit("fill_spef: " + message)


def need(paths):
    missing = [path for path in paths if not path or not os.path.isfile(path)]
    if missing:
        fail("missing input %s" % " ".join(missing))


# FILL SHAPES
# The kit's layer properties give each routing layer's filler datatype.
def filler_numbers():
    need([KIT_LAYERS])
    numbers = {}
    for entry in ElementTree.parse(KIT_LAYERS).iter("properties"):
        name = entry.findtext("name", "").strip()
        source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source", ""))
        layer, _, purpose = name.partition(".")
        if source and purpose == "filler" and layer in LAYERS:
            numbers[layer] = (int(source[1]), int(source[2]))
    if set(numbers) != set(LAYERS):
        fail("%s gives no filler layer for %s" % (KIT_LAYERS, " ".join(sorted(set(LAYERS) - set(numbers)))))
    return numbers


# Only the level's own top cell is read. The fill of a placed partition belongs to the partition's
# own extraction, and the top's database sees the partition as its abstract alone.
def shapes(args):
    import klayout.db as db

    need([args.gds])
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None or not top.is_top():
        fail("%s has no top cell %s" % (args.gds, args.top))
    unknown = set(args.layers) - set(LAYERS)
    if unknown:
        fail("unknown layers %s" % " ".join(sorted(unknown)))
    digits = max(0, round(-math.log10(layout.dbu)))
    area = top.bbox().area() * layout.dbu ** 2

    lines = []
    summary = ["fill of %s in %s" % (args.top, args.gds),
               "%-10s %8s %12s %9s" % ("layer", "shapes", "area um2", "of cell")]
    empty = []
    for layer, (number, datatype) in filler_numbers().items():
        index = layout.find_layer(number, datatype)
        region = db.Region(top.shapes(index)) if index is not None else db.Region()
        count = 0
        for polygon in region.each():
            pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(0)
            for piece in pieces:
                if not piece.is_box():
                    fail("%s has a %s filler that is not made of rectangles at %s" % (args.gds, layer, polygon.bbox()))
                box = piece.bbox()
                lines.append("%s %.*f %.*f %.*f %.*f\n" % (layer, digits, box.left * layout.dbu, digits, box.bottom * layout.dbu,
                                                           digits, box.right * layout.dbu, digits, box.top * layout.dbu))
                count += 1
        if count == 0 and layer in args.layers:
            empty.append(layer)
        if count:
            filled = region.area() * layout.dbu ** 2
            summary.append("%-10s %8d %12.0f %8.2f%%" % (layer, count, filled, 100 * filled / area))
            if layer not in args.layers:
                summary.append("  %s is not among the layers that %s fills, and is extracted as found" % (layer, args.top))
    if empty:
        fail("%s has no fill on %s in cell %s" % (args.gds, " ".join(empty), args.top))

    with open(args.out, "w") as out:
        out.writelines(lines)
    with open(args.summary, "w") as out:
        out.write("\n".join(summary) + "\n")
    print("\n".join(summary))


# SPEF
def read_totals(path):
    need([path])
    names = {}
    totals = {}
    for line in open(path):
        if line.startswith("*D_NET"):
            words = line.split()
            if len(words) != 3:
                fail("%s has a net header that is not understood: %s" % (path, line.strip()))
            name = plain(names.get(words[1], words[1]))
            if name in totals:
                fail("%s gives net %s twice" % (path, name))
            totals[name] = float(words[2])
        else:
            match = re.match(r"(\*\d+) (\S+)\s*$", line)
            if match:
                names[match[1]] = match[2]
    if not totals:
        fail("%s holds no net" % path)
    return totals


# The layout database escapes some characters that sign-off's copy of the netlist leaves plain.
def plain(name):
    return name.replace("\\", "")


# Sign-off scales a corner by the number in *C_UNIT (1.12 PF at slow, 0.88 PF at fast) and leaves the
# values nominal.
def unit_of(path):
    for line in open(path):
        if line.startswith("*C_UNIT"):
            words = line.split()
            base = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
            if base is None:
                fail("%s has the unknown unit %s" % (path, line.strip()))
            return float(words[1]), base
        if line.startswith("*D_NET"):
            break
    fail("%s has no *C_UNIT before its first net" % path)


# The added capacitance goes onto the net's ground capacitances in proportion to their values, which
# spreads it along the wire as the extraction did. It is written nominal in the file's base unit, so
# that the corner's scale applies to it as to the extracted values.
def rewrite(source, target, addition, design, dangling):
    scale, base = unit_of(source)
    names = {}
    seen = set()
    written = 0.0
    with open(source) as spef, open(target, "w") as out:
        lines = iter(spef)
        for line in lines:
            if line.startswith("*DESIGN ") and '"%s"' % design not in line:
                fail("%s is not the SPEF of %s" % (source, design))
            match = re.match(r"(\*\d+) (\S+)\s*$", line)
            if match:
                names[match[1]] = match[2]
            if not line.startswith("*D_NET"):
                out.write(line)
                continue
            _, reference, total = line.split()
            name = plain(names.get(reference, reference))
            section = [line]
            for line in lines:
                section.append(line)
                if line.startswith("*END"):
                    break
            else:
                fail("%s ends inside net %s" % (source, name))
            seen.add(name)
            extra = addition.get(name, 0.0)
            if extra > 0.0:
                section = spread(section, extra / base, float(total), name, source)
                written += extra
            out.writelines(section)
    missing = sorted(name for name, cap in addition.items() if cap > 0.0 and name not in seen and name not in dangling)
    if missing:
        fail("%d nets with fill capacitance have no parasitics in %s, first %s" % (len(missing), source, missing[0]))
    return scale, written


def spread(section, extra, total, name, source):
    grounds = []
    in_cap = False
    for position, line in enumerate(section):
        if line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*"):
            in_cap = False
        elif in_cap and line.strip():
            words = line.split()
            if len(words) == 3:
                grounds.append((position, words, float(words[2])))
            elif len(words) != 4:
                fail("%s net %s has a capacitance line that is not understood: %s" % (source, name, line.strip()))
    if not grounds:
        fail("%s net %s has no ground capacitance to add to" % (source, name))
    ground_total = sum(cap for _, _, cap in grounds)
    for position, words, cap in grounds:
        share = cap / ground_total if ground_total > 0 else 1.0 / len(grounds)
        section[position] = "%s %s %.6g\n" % (words[0], words[1], cap + extra * share)
    section[0] = "*D_NET %s %.6g\n" % (section[0].split()[1], total + extra)
    return section


# ADDED CAPACITANCE
# The two extractions differ only by the fill net, so a net's added capacitance is the difference of
# its totals. A grounded conductor can't lower a total, so a small negative difference is extraction
# noise and counts as none.
def add(args):
    need([args.unfilled, args.filled, args.nets] + [item.partition("=")[2] for item in args.spef])
    if args.scale <= 0:
        fail("scale %g is not positive" % args.scale)
    unfilled = read_totals(args.unfilled)
    filled = read_totals(args.filled)
    if set(unfilled) != set(filled):
        odd = sorted(set(unfilled) ^ set(filled))
        fail("the extractions with and without fill hold different nets (%d, first %s)" % (len(odd), odd[0]))
    listed = set()
    clocks = set()
    dangling = set()
    for number, line in enumerate(open(args.nets), start=1):
        words = line.rstrip("\n").split("\t")
        if len(words) != 3 or not words[2].isdigit():
            fail("%s line %d is not NET USE TERMINALS" % (args.nets, number))
        listed.add(plain(words[0]))
        if words[1] == "CLOCK":
            clocks.add(plain(words[0]))
        if int(words[2]) < 2:
            dangling.add(plain(words[0]))
    if set(unfilled) - listed:
        fail("%s lacks nets that %s extracts, first %s" % (args.nets, args.unfilled, sorted(set(unfilled) - listed)[0]))

    # All in pF, nominal
    addition = {}
    negative = []
    for name, before in unfilled.items():
        difference = filled[name] - before
        if difference < 0:
            negative.append(difference)
        addition[name] = max(difference, 0.0) * args.scale if name in clocks or not args.clock_only else 0.0

    ranked = sorted(addition, key=lambda name: -addition[name])
    with open(args.table, "w") as table:
        table.write("net\tclock\tunfilled_fF\tadded_fF\n")
        for name in ranked:
            table.write("%s\t%d\t%.4f\t%.4f\n" % (name, name in clocks, unfilled[name] * 1e3, addition[name] * 1e3))

    total = sum(addition.values())
    base = sum(unfilled.values())
    clock_total = sum(cap for name, cap in addition.items() if name in clocks)
    lines = ["%s: %.1f fF added to %d of %d nets (%.2f%% of %.1f fF), %.1f fF of it on %d clock nets%s" % (
        args.level, total * 1e3, sum(1 for cap in addition.values() if cap > 0), len(addition), 100 * total / base,
        base * 1e3, clock_total * 1e3, len(clocks & set(addition)),
        (", times %g" % args.scale if args.scale != 1 else "") + (", on clock nets alone" if args.clock_only else ""))]
    if negative:
        lines.append("%s: %d nets lost up to %.3f fF with fill, counted as none" % (args.level, len(negative), -min(negative) * 1e3))
    lines.append("%s: largest additions (nominal fF)" % args.level)
    lines.append("  %-44s %6s %10s %9s %7s" % ("net", "clock", "unfilled", "added", "share"))
    for name in ranked[:args.largest]:
        share = 100 * addition[name] / unfilled[name] if unfilled[name] > 0 else 0.0
        lines.append("  %-44s %6s %10.2f %9.2f %6.1f%%" % (name, "yes" if name in clocks else "", unfilled[name] * 1e3,
                                                          addition[name] * 1e3, share))

    for item in args.spef:
        corner, _, path = item.partition("=")
        target = os.path.join(args.out, "%s_filled_%s.spef" % (args.level, corner))
        scale, written = rewrite(path, target, addition, args.level, dangling)
        lines.append("%s %s: %.1f fF nominal added to %s, which scales by %g, so %.1f fF at this corner" % (
            args.level, corner, written * 1e3, path, scale, written * 1e3 * scale))

    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Fill shapes of a level, and the fill's capacitance on its SPEF.")
    commands = parser.add_subparsers(dest="command", required=True)

    reader = commands.add_parser("shapes", help="write the filler rectangles of a level's own top cell")
    reader.add_argument("--gds", required=True)
    reader.add_argument("--top", required=True)
    reader.add_argument("--layers", nargs="+", required=True, help="layers that must carry fill")
    reader.add_argument("--out", required=True, help="list of LAYER X1 Y1 X2 Y2 in um")
    reader.add_argument("--summary", required=True)

    adder = commands.add_parser("add", help="add the fill's capacitance to sign-off's SPEF of each corner")
    adder.add_argument("--level", required=True)
    adder.add_argument("--unfilled", required=True, help="extraction of the database as it is")
    adder.add_argument("--filled", required=True, help="extraction with the fill as a grounded net")
    adder.add_argument("--nets", required=True, help="NET USE TERMINALS of the level's database")
    adder.add_argument("--spef", nargs="+", required=True, help="CORNER=FILE")
    adder.add_argument("--scale", type=float, default=1.0, help="factor on the added capacitance")
    adder.add_argument("--clock-only", action="store_true", help="add the fill's capacitance to the clock nets alone")
    adder.add_argument("--largest", type=int, default=10)
    adder.add_argument("--out", required=True, help="folder for LEVEL_filled_CORNER.spef")
    adder.add_argument("--table", required=True, help="added capacitance of every net")
    adder.add_argument("--summary", required=True)

    args = parser.parse_args()
    if args.command == "shapes":
        shapes(args)
    else:
        add(args)


if __name__ == "__main__":
    main()
