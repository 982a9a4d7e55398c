#!/usr/bin/env python3
# Netlist copy with one inverted input

import re
import sys

if len(sys.argv) != 5:
    sys.exit(f"usage: {sys.argv[0]} NETLIST COPY INSTANCE PIN")
source, copy, instance, pin = sys.argv[1:]
text = open(source).read()

# Find the first instance whose name begins with the given text, and the net on its pin
header = re.search(r"^ (\w+) \\?(" + re.escape(instance) + r"\S*) +\(", text, re.M)
if not header:
    sys.exit(f"no instance {instance}* in {source}")
instance = header.group(2)
end = text.index(");", header.end())
connection = re.compile(r"\." + re.escape(pin) + r"\(([^()]+)\)")
found = connection.search(text, header.end(), end)
if not found:
    sys.exit(f"no pin {pin} on {instance}")
net = found.group(1).strip()

# Drive the pin through an inverter
inverted = "netlist_case_inverted"
inverter = (f" wire {inverted};\n"
            f" INVx1_ASAP7_75t_R netlist_case_inverter (.A({net}),\n    .Y({inverted}));\n")
text = (text[:header.start()] + inverter + text[header.start():found.start(1)] + inverted
        + text[found.end(1):])
open(copy, "w").write(text)
print(f"Inverted pin {pin} of {header.group(1)} {instance} (net {net}) into {copy}")
