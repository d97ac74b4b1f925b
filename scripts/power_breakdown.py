#!/usr/bin/env python3
"""Sum sign-off's per-instance power report by group and by unit."""
import argparse
import collections
import re
import sys

GROUPS = ("flops", "clock tree", "clock gates", "other logic", "SRAMs", "partitions")


def group_of(instance, cell):
    if re.search(r"sdfr|dfr|dll", cell):
        return "flops"
    if instance.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if "lgcp" in cell:
        return "clock gates"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell == "tsg_source":
        return "partitions"
    return "other logic"


def unit_of(instance):
    # Register names keep their hierarchy, gates made by synthesis do not.
    match = re.match(r"(?:(u_src\d)\.)?(u_[a-z_]+)\.", instance)
    return match.group(2) if match else "top level"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="power/instances.tsv of a sign-off run")
    arguments = parser.parse_args()

    power = collections.Counter()
    count = collections.Counter()
    unit_power = collections.Counter()
    unit_flops = collections.Counter()
    with open(arguments.report) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{arguments.report}: unexpected header {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{arguments.report}:{number}: cannot read '{line.strip()}'")
            instance, cell = fields[0], fields[1]
            milliwatts = float(fields[total_column]) * 1000.0
            group = group_of(instance, cell)
            power[group] += milliwatts
            count[group] += 1
            if group == "flops":
                unit = unit_of(instance)
                unit_power[unit] += milliwatts
                unit_flops[unit] += 1

    total = sum(power.values())
    print(f"{'group':14s} {'cells':>7s} {'mW':>8s}")
    for group in GROUPS:
        print(f"{group:14s} {count[group]:7d} {power[group]:8.3f}")
    print(f"{'total':14s} {sum(count.values()):7d} {total:8.3f}")
    print()
    print(f"{'unit':20s} {'flops':>7s} {'mW':>8s}")
    for unit, milliwatts in unit_power.most_common():
        print(f"{unit:20s} {unit_flops[unit]:7d} {milliwatts:8.3f}")


if __name__ == "__main__":
    main()
