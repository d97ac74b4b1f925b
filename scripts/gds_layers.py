#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
FIELDS = ["level", "layer", "datatype", "name", "purpose", "shapes", "digest"]
CHANGED_FIELDS = ["level", "layer", "datatype", "name", "purpose", "shapes_before", "shapes_after", "change", "allowed"]


class CheckError(Exception):
    pass


# KIT LAYER NAMES
def kit_layers():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), KIT_LAYERS)
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"kit layer properties {path} can't be read: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source", ""))
        name = entry.findtext("name", "").strip()
        if source and name:
            layer_name, _, purpose = name.partition(".")
            names[(int(source[1]), int(source[2]))] = (layer_name, purpose)
    if not names:
        raise CheckError(f"kit layer properties {path} name no layer")
    return names


def layer_name(names, layer, datatype):
    if (layer, datatype) in names:
        return names[(layer, datatype)]

    # Other datatypes of a kit layer keep its name, so that --allow covers them.
    for (number, _), (name, _) in names.items():
        if number == layer:
            return name, "unlisted"
    return "unlisted", "unlisted"


# DIGEST BY LAYER
def shape_text(shape):
    if shape.is_box():
        return f"B {shape.box}"
    if shape.is_path():
        return f"P {shape.path}"
    if shape.is_text():
        text = shape.text
        return f"T {text} {text.size} {text.font} {text.halign} {text.valign}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"G {shape.polygon}"
    raise CheckError(f"unexpected shape {shape}")


def placement_text(array):
    trans = array.cplx_trans if array.is_complex() else array.trans
    if array.is_regular_array():
        return f"{trans} a={array.a} b={array.b} na={array.na} nb={array.nb}"
    return f"{trans}"


def digest_gds(path):
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, not one")
    layers = {index: layout.get_info(index) for index in layout.layer_indexes()}

    # A cell's digest on a layer covers its own shapes there and, for each
    # instance, the placement and the child's digest on that layer.
    summaries = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        placements = {}
        for instance in cell.each_inst():
            array = instance.cell_inst
            placements.setdefault(array.cell_index, []).append((placement_text(array), array.size()))
        summary = {}
        for layer_index in layers:
            items = [shape_text(shape) for shape in cell.shapes(layer_index).each()]
            count = len(items)
            for child, child_placements in placements.items():
                below = summaries[child].get(layer_index)
                if below is None:
                    continue
                for placement, copies in child_placements:
                    items.append(f"I {below[1]} {placement}")
                    count += below[0] * copies
            if items:
                items.sort()
                summary[layer_index] = (count, hashlib.sha256("\n".join(items).encode()).hexdigest())
        summaries[cell_index] = summary

    result = {}
    for layer_index, (count, digest) in summaries[tops[0].cell_index()].items():
        info = layers[layer_index]
        seeded = hashlib.sha256(f"dbu {layout.dbu:.6g} {digest}".encode()).hexdigest()
        result[(info.layer, info.datatype)] = (count, seeded)
    return result


def digest_levels(pairs, names):
    rows = []
    for level, path in pairs:
        for (layer, datatype), (count, digest) in sorted(digest_gds(path).items()):
            name, purpose = layer_name(names, layer, datatype)
            rows.append({"level": level, "layer": layer, "datatype": datatype, "name": name,
                         "purpose": purpose, "shapes": count, "digest": digest})
    return rows


# FILES
def level_pairs(arguments):
    pairs = []
    for argument in arguments:
        level, separator, path = argument.partition("=")
        if not separator or not level or not path:
            raise CheckError(f"'{argument}' is not LEVEL=GDS")
        if level in [known for known, _ in pairs]:
            raise CheckError(f"level {level} given twice")
        pairs.append((level, path))
    return pairs


def write_csv(path, fields, rows, command):
    with open(path, "w", newline="") as output:
        output.write(f"# Generated by scripts/gds_layers.py {command}\n")
        output.write("# Do not edit by hand.\n")
        writer = csv.DictWriter(output, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def read_record(path):
    try:
        with open(path, newline="") as record:
            lines = [(number, line) for number, line in enumerate(record, start=1) if not line.startswith("#")]
    except OSError as error:
        raise CheckError(f"record {path} can't be read: {error}")
    if not lines or next(csv.reader([lines[0][1]])) != FIELDS:
        raise CheckError(f"record {path} has no header {','.join(FIELDS)}")
    rows = {}
    for number, line in lines[1:]:
        fields = next(csv.reader([line]), [])
        if (len(fields) != len(FIELDS) or not all(field.isdigit() for field in (fields[1], fields[2], fields[5]))
                or not re.fullmatch(r"[0-9a-f]{64}", fields[6])):
            raise CheckError(f"record {path}: line {number} can't be parsed: {line.strip()}")
        row = dict(zip(FIELDS, fields))
        key = (row["level"], int(row["layer"]), int(row["datatype"]))
        if key in rows:
            raise CheckError(f"record {path}: line {number} repeats level {key[0]} layer {key[1]}/{key[2]}")
        row["shapes"] = int(row["shapes"])
        rows[key] = row
    if not rows:
        raise CheckError(f"record {path} holds no layer")
    return rows


# SUBCOMMANDS
def record(options):
    rows = digest_levels(level_pairs(options.gds), kit_layers())
    command = " ".join(["record"] + sys.argv[2:])
    write_csv(options.output, FIELDS, rows, command)
    print(f"gds_layers: {len(rows)} layers of {len(options.gds)} level(s) recorded in {options.output}")
    return 0


def compare(options):
    names = kit_layers()
    kit_names = {name for name, _ in names.values()}
    unknown = sorted(set(options.allow) - kit_names)
    if unknown:
        raise CheckError(f"--allow names no kit layer: {' '.join(unknown)}")
    before = read_record(options.record)
    pairs = level_pairs(options.gds)
    for level, _ in pairs:
        if level not in {key[0] for key in before}:
            raise CheckError(f"level {level} is not in record {options.record}")

    after = {(row["level"], row["layer"], row["datatype"]): row for row in digest_levels(pairs, names)}
    levels = [level for level, _ in pairs]
    keys = sorted((key for key in set(before) | set(after) if key[0] in levels),
                  key=lambda key: (levels.index(key[0]), key[1], key[2]))
    changed = []
    failures = 0
    for key in keys:
        old, new = before.get(key), after.get(key)
        if old and new and old["digest"] == new["digest"]:
            continue
        change = "missing" if new is None else "new" if old is None else "differs"
        name, purpose = (old or new)["name"], (old or new)["purpose"]

        # Fail a layer that appears or vanishes even under --allow, so that a lost or stray
        # datatype is looked at by hand.
        allowed = change == "differs" and name in options.allow
        if not allowed:
            failures += 1
        shapes_before = old["shapes"] if old else "none"
        shapes_after = new["shapes"] if new else "none"
        print(f"{key[0]}: {name}.{purpose} {key[1]}/{key[2]} shapes {shapes_before} -> {shapes_after}, "
              f"{change}{', allowed' if allowed else ''}")
        changed.append({"level": key[0], "layer": key[1], "datatype": key[2], "name": name, "purpose": purpose,
                        "shapes_before": shapes_before, "shapes_after": shapes_after, "change": change,
                        "allowed": "yes" if allowed else "no"})

    if options.changed:
        write_csv(options.changed, CHANGED_FIELDS, changed, " ".join(["compare"] + sys.argv[2:]))
    compared = sum(1 for key in keys if key in after)
    if failures:
        print(f"gds_layers: FAIL, {failures} layer(s) differ from {options.record} outside the allowed list")
        return 1
    print(f"gds_layers: PASS, {compared} layers of {len(pairs)} level(s) checked, "
          f"{len(changed)} allowed layer(s) changed")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="gds_layers.py")
    commands = parser.add_subparsers(dest="command", required=True)
    record_parser = commands.add_parser("record")
    record_parser.add_argument("output", metavar="OUT.csv")
    record_parser.add_argument("gds", metavar="LEVEL=GDS", nargs="+")
    record_parser.set_defaults(run=record)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("record", metavar="RECORD.csv")
    compare_parser.add_argument("gds", metavar="LEVEL=GDS", nargs="+")
    compare_parser.add_argument("--allow", metavar="LAYER", nargs="+", default=[])
    compare_parser.add_argument("--changed", metavar="OUT.csv")
    compare_parser.set_defaults(run=compare)
    options = parser.parse_args()
    try:
        return options.run(options)
    except (CheckError, OSError) as error:
        print(f"gds_layers: FAIL, {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
