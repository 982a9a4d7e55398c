#!/usr/bin/env python3
# Gates of a metal-only change
"""Write the spare-mapped cones of a change as data for flow/metal_eco.tcl.

Reads the cone data of scripts/eco_cones.py and the netlist that synthesis mapped from the module
of scripts/metal_cone.py onto the spare masters, and writes a Tcl file with the leaves, the new
and changed registers and the mapped gates, each net named as the layout will name it. Fails on
an assignment, a register or a master that no spare group holds.

The cuts of scripts/metal_cuts.py are leaves too, at their layout driver's output pin.

Usage: metal_gates.py CONES.tcl CUTS.txt MAPPED.v SPARE_MASTERS OUTPUT.tcl
"""

import re
import sys
from collections import Counter

if len(sys.argv) != 6:
    sys.exit(__doc__)
cones_path, cuts_path, mapped_path, spare_list, output_path = sys.argv[1:]
spare_masters = set(spare_list.split(","))

# Read the cone data
cones = open(cones_path).read()


def block(name):
    match = re.search(r"^set " + re.escape(name) + r" \{\n(.*?)^\}", cones, flags=re.S | re.M)
    if not match:
        sys.exit(f"metal_gates: no list {name} in {cones_path}")
    return [line.strip() for line in match.group(1).splitlines() if line.strip()]


leaves = []
for line in block("eco_leaves"):
    match = re.match(r"\{(\S+) pin \{(.+)\} (\w+)\}$", line)
    if not match:
        sys.exit(f"metal_gates: unread leaf {line}")
    leaves.append(match.groups())
for line in open(cuts_path):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if len(words) != 5:
        sys.exit(f"metal_gates: unread cut {line.strip()}")
    leaves.append((words[0], words[1], words[2]))
new_registers = []
for line in block("eco_new_registers"):
    match = re.match(r"\{\{(.+)\} (\S+) \{QN (\S+) D (\S+)\} \{(\S+)\}\}$", line)
    if not match:
        sys.exit(f"metal_gates: unread register {line}")
    new_registers.append((match.group(1), match.group(4), match.group(3)))
changed_registers = []
for line in block("eco_changed_registers"):
    match = re.match(r"\{\{(.+)\} \{D (\S+)\}\}$", line)
    if not match:
        sys.exit(f"metal_gates: unread register {line}")
    changed_registers.append(match.groups())

# Read the mapped gates
text = open(mapped_path).read()
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
if re.search(r"^\s*assign\b", text, flags=re.M):
    sys.exit("metal_gates: the mapped netlist holds assignments, which no spare cell can make")
gates = []
for master, name, body in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, flags=re.S | re.M):
    if master in ("module", "input", "output", "wire"):
        continue
    if master not in spare_masters:
        sys.exit(f"metal_gates: gate {name} is a {master}, which no spare group holds")
    pins = re.findall(r"\.(\w+)\(\s*([^)\s]+)\s*\)", body)
    gates.append((name, master, pins))


# Name every net as the layout will
def layout_net(net):
    return "metal_" + net.strip("\\_ ")


counts = Counter(master for _, master, _ in gates)
with open(output_path, "w") as out:
    out.write("# Spare-mapped cones of the change, written by scripts/metal_gates.py\n\n")
    out.write("set metal_leaves {\n")
    for net, inst, pin in leaves:
        out.write(f"  {{{layout_net(net)} {{{inst}}} {pin}}}\n")
    out.write("}\n\nset metal_new_registers {\n")
    for name, data, output in new_registers:
        out.write(f"  {{{{{name}}} {layout_net(data)} {layout_net(output)}}}\n")
    out.write("}\n\nset metal_changed_registers {\n")
    for name, data in changed_registers:
        out.write(f"  {{{{{name}}} {layout_net(data)}}}\n")
    out.write("}\n\nset metal_gates {\n")
    for name, master, pins in gates:
        pin_list = " ".join(f"{pin} {layout_net(net)}" for pin, net in pins)
        out.write(f"  {{{layout_net(name)} {master} {{{pin_list}}}}}\n")
    out.write("}\n")
print(f"metal_gates: {len(gates)} gates ({', '.join(f'{n} {m}' for m, n in sorted(counts.items()))}), "
      f"{len(new_registers)} new registers, {len(changed_registers)} changed")
