#!/usr/bin/env python3
# Netlist copy whose core clock multiplexer lets core_clk through in test mode

import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit(f"usage: {sys.argv[0]} NETLIST COPY")
source, copy = sys.argv[1:]
text = open(source).read()

# List each cell instance with its pin connections
cells = []
for match in re.finditer(r"^ (\w+) (\\?\S+) \((.*?)\);", text, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    cells.append((match, {pin: net.strip() for pin, net in pins.items()}))

# Find the nets that invert test_mode
inverted = {pins["Y"] for match, pins in cells
            if match.group(1).startswith("INV") and pins.get("A") == "test_mode" and "Y" in pins}

# Find the multiplexer: a cell that takes test_mode, its inverse and a core_clk net
found = None
for match, pins in cells:
    nets = set(pins.values())
    if "test_mode" in nets and nets & inverted and any("core_clk" in net for net in nets):
        found = (match, pins)
        break
if found is None:
    sys.exit(f"no core clock multiplexer in {source}")
match, pins = found

# Select the scan clock with test_mode instead of its inverse, which turns the scan side into an OR of both clocks
pin = next(pin for pin, net in pins.items() if net in inverted)
body = match.group(0)
changed = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}(test_mode)", body, count=1)
text = text[:match.start()] + changed + text[match.end():]
os.makedirs(os.path.dirname(os.path.abspath(copy)), exist_ok=True)
open(copy, "w").write(text)
print(f"{match.group(1)} {match.group(2)} takes test_mode on {pin} in place of {pins[pin]}, in {copy}")
