#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
register = sys.argv[3] if len(sys.argv) > 3 else r"\trig_q[0]$_DFF_PP0_"

with open(source) as handle:
    text = handle.read()

# CLOCK PIN OF THE REGISTER
head = re.search(r"\n\s*\w+\s+" + re.escape(register) + r"\s*\(", text)
if not head:
    sys.exit(f"delay_clock_pin: {register} is not in {source}")
pin = re.compile(r"\.CLK\(([^()]+?)\s*\)")
clock = pin.search(text, head.end())
if not clock:
    sys.exit(f"delay_clock_pin: {register} has no CLK pin")
net = clock.group(1).strip()

# DELAY CELL IN FRONT OF IT
text = text[:clock.start()] + ".CLK(clock_delayed)" + text[clock.end():]
cell = f" wire clock_delayed;\n sg13g2_dlygate4sd3_1 clock_delay (.A({net} ), .X(clock_delayed));\nendmodule"
module = re.search(r"\bmodule\s+kohala_tsg\b", text)
end = text.find("endmodule", module.end())
text = text[:end] + cell + text[end + len("endmodule"):]

with open(target, "w") as handle:
    handle.write(text)
print(f"delay_clock_pin: {register} clocked from {net} through sg13g2_dlygate4sd3_1")
