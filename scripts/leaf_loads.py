#!/usr/bin/env python3
# Clock leaf loads across releases
"""Compare the total capacitance of clock leaves in the extracted parasitics of several layouts.

Each SPEF gives every net's total capacitance on its *D_NET line (wire and pins). The leaves are
the clock nets that the change's lists name: those of the spare flops that the change uses
(metal_eco.tcl's clock report, which keeps each flop on its leaf) and any that take a new branch
(metal_eco.tcl's net list). Prints one row a leaf with its load in each layout and the change from
the first, and a summary; fails on a leaf that a SPEF lacks, or on a report line that it cannot read.

Usage: leaf_loads.py CLOCK.rpt NETS.txt LABEL=SPEF... > TABLE
"""

import re
import sys

if len(sys.argv) < 5:
    sys.exit(__doc__)
clock_path, nets_path = sys.argv[1:3]
layouts = [argument.split("=", 1) for argument in sys.argv[3:]]

used = {}
for line in list(open(clock_path))[1:]:
    words = line.split()
    if len(words) != 3:
        sys.exit(f"leaf_loads: unread line of {clock_path}: {line.strip()}")
    used[words[1]] = used.get(words[1], 0) + 1
took = {}
for line in open(nets_path):
    words = line.split()
    if len(words) >= 2 and words[0] == "branch" and words[1].startswith("clknet_"):
        took[words[1]] = sum(1 for word in words[2:] if word.startswith("pin=") and "/CLK" in word)
leaves = sorted(set(used) | set(took))
if not leaves:
    sys.exit(f"leaf_loads: no leaf in {clock_path} or {nets_path}")


def loads(path):
    unit = 1.0
    result = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {"FF": 1.0, "PF": 1e3}[name.upper()]
            elif line.startswith("*NAME_MAP"):
                break
    names = {}
    with open(path) as spef:
        mapping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                mapping = True
                continue
            if mapping and line.startswith("*") and not re.match(r"\*\d+ ", line):
                mapping = False
            if mapping:
                key, _, name = line.strip().partition(" ")
                names[key] = name.replace("\\", "")
            if line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                result[names.get(net, net).replace("\\", "")] = float(total) * unit
    return result


tables = [(label, loads(path)) for label, path in layouts]
print(f"{'Leaf':36s} {'used':>4s} {'took':>4s} " + " ".join(f"{label + ' fF':>12s}" for label, _ in tables)
      + f" {'change fF':>10s}")
changes = []
for leaf in leaves:
    values = []
    for label, table in tables:
        if leaf not in table:
            sys.exit(f"leaf_loads: {leaf} is not in the parasitics of {label}")
        values.append(table[leaf])
    change = values[-1] - values[0]
    changes.append((change, leaf))
    print(f"{leaf:36s} {used.get(leaf, 0):4d} {took.get(leaf, 0):4d} " + " ".join(f"{value:12.2f}" for value in values)
          + f" {change:10.2f}")
changes.sort()
print(f"{len(leaves)} leaves; change from {tables[0][0]} to {tables[-1][0]}: "
      f"largest {changes[-1][0]:+.2f} fF ({changes[-1][1]}), smallest {changes[0][0]:+.2f} fF ({changes[0][1]}); "
      f"{sum(1 for change, _ in changes if change > 3.0)} leaves gain more than 3 fF")
