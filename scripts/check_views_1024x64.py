#!/usr/bin/env python3
import re
import sys

import klayout.db

WITHDRAWN = re.compile(r"1024x64")


# CELL NAMES BY VIEW
def lef_names(path):
    names = []
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*(MACRO|FOREIGN)\s+(\S+)", line)
            if match:
                names.append(match.group(2))
    return names


def liberty_names(path):
    names = []
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*(cell)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                names.append(match.group(2))
    return names


def gds_names(path):
    layout = klayout.db.Layout()
    layout.read(path)
    return [cell.name for cell in layout.each_cell()]


READERS = {".lef": lef_names, ".lib": liberty_names, ".gds": gds_names}


def main(paths):
    if not paths:
        print("check_views_1024x64: no view given", file=sys.stderr)
        return 1
    found = 0
    for path in paths:
        suffix = path[path.rfind("."):]
        if suffix not in READERS:
            print(f"check_views_1024x64: {path} is no LEF, Liberty or GDS file", file=sys.stderr)
            return 1
        try:
            names = READERS[suffix](path)
        except (OSError, RuntimeError) as error:
            print(f"check_views_1024x64: {path} can't be read: {error}", file=sys.stderr)
            return 1
        if not names:
            print(f"check_views_1024x64: {path} names no cell", file=sys.stderr)
            return 1
        for name in sorted(set(names)):
            if WITHDRAWN.search(name):
                print(f"{path}: cell {name}")
                found += 1
        print(f"{path}: {len(set(names))} cell names")
    if found:
        print(f"check_views_1024x64: FAIL, {found} cell name(s) of the withdrawn 1024x64 macro in {len(paths)} view(s)")
        return 1
    print(f"check_views_1024x64: PASS, no 1024x64 cell name in {len(paths)} view(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
