#!/usr/bin/env python3
"""Copy the RTL with the enable of one clock gate held at 0 or 1."""
import argparse
import pathlib
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gate", help="instance name of the gate, such as u_constant_gate")
    parser.add_argument("value", choices=["0", "1"])
    parser.add_argument("out", help="folder that receives the copy of rtl/")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree("rtl", out / "rtl")

    pattern = re.compile(r"(tsg_clock_gate\s+" + re.escape(arguments.gate) + r"\s*\(.*?\.enable\s*\()(.*?)(\),\n)",
                         re.DOTALL)
    changed = []
    for path in sorted((out / "rtl").rglob("*.sv")):
        text = path.read_text()
        new, count = pattern.subn(lambda match: match.group(1) + "1'b" + arguments.value + match.group(3), text)
        if count:
            path.write_text(new)
            changed.append(f"{path}: {count}")
    if len(changed) != 1 or not changed[0].endswith(": 1"):
        sys.exit(f"gate {arguments.gate}: expected one instance, found {changed or 'none'}")
    print(f"{arguments.gate} enable held at {arguments.value} in {changed[0]}")


if __name__ == "__main__":
    main()
