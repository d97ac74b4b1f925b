#!/usr/bin/env python3
import re
import sys

# Ties the scan data input of one flop low, which cuts the chain that runs through it.
source, target = sys.argv[1], sys.argv[2]
flop = int(sys.argv[3]) if len(sys.argv) > 3 else 100

with open(source) as handle:
    text = handle.read()
pins = list(re.finditer(r"\.SCD\((\\\S+ |[^()]*)\)", text))
if len(pins) <= flop:
    sys.exit(f"cut_scan_chain: {source} has only {len(pins)} scan inputs")
pin = pins[flop]
print(f"cut_scan_chain: scan input {flop} ({pin.group(1).strip()}) tied low")
with open(target, "w") as handle:
    handle.write(text[:pin.start()] + ".SCD(1'b0)" + text[pin.end():])
