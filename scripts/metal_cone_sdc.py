#!/usr/bin/env python3
# Constraints of a change's cones
"""Write the constraints under which synthesis maps a change's cones onto spare masters.

Each input of the cones module is delayed by its arrival in the released layout, less the clock's
insertion delay there, so that synthesis puts late inputs near the outputs. An input that the
layout does not have, a new register's output, arrives a register's clock-to-output delay after
the edge. The outputs must settle by the registers' required time, as an output delay of the
virtual clock. Times in picoseconds.

Usage: metal_cone_sdc.py CONE.v ARRIVALS.txt PERIOD INSERTION CLOCK_TO_OUTPUT REQUIRED > CONE.sdc
"""

import re
import sys

if len(sys.argv) != 7:
    sys.exit(__doc__)
cone_path, arrivals_path = sys.argv[1:3]
period, insertion, clock_to_output, required = (float(value) for value in sys.argv[3:7])
text = open(cone_path).read()
inputs = re.findall(r"^\s*input\s+logic\s+(\w+)", text, flags=re.M)
outputs = re.findall(r"^\s*output\s+logic\s+(\w+)", text, flags=re.M)
arrivals = {}
for line in open(arrivals_path):
    name, value = line.split()
    arrivals[name] = float(value)
missing = [name for name in arrivals if name not in inputs]
if missing:
    sys.exit(f"metal_cone_sdc: arrivals for inputs that the module lacks: {' '.join(missing)}")
print("# Constraints of the cones, written by scripts/metal_cone_sdc.py")
print(f"create_clock -name metal_virtual -period {period:.1f}")
for name in inputs:
    delay = arrivals[name] - insertion if name in arrivals else clock_to_output
    print(f"set_input_delay -clock metal_virtual {max(delay, 0.0):.1f} [get_ports {name}]")
print(f"set_output_delay -clock metal_virtual {period - (required - insertion):.1f} [all_outputs]")
