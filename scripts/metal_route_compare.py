#!/usr/bin/env python3
# Wiring changes of a metal-only route
"""Count the nets whose wiring a route changed against the released layout, by layer.

Reads the released DEF, the routed DEF, the change's net list (metal_eco.tcl's: "route", "branch"
and "prune" lines) and the router's violation report. A net's wiring is the set of its routing
statements; a net changed where the two sets differ, and each layer or via named by a statement in
one set alone counts as changed. Prints the changed nets that the list does not name, the changed
layers, and the violations by type. Fails on a DEF without a NETS section or an unread report line.

Usage: metal_route_compare.py RELEASED.def ROUTED.def NETS.txt DRC.rpt
"""

import collections
import re
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__)
released_path, routed_path, nets_path, drc_path = sys.argv[1:]


def wiring(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.S | re.M)
    if not section:
        sys.exit(f"metal_route_compare: no NETS section in {path}")
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", section.group(1), flags=re.S | re.M):
        routed = re.search(r"\+ ROUTED (.*?)(?=\s\+ |\s*;$)", match.group(2), flags=re.S)
        statements = set()
        if routed:
            for statement in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + routed.group(0)[len("+ ROUTED "):]):
                if statement.strip():
                    statements.add(" ".join(statement.split()))
        nets[match.group(1).replace("\\", "")] = statements
    return nets


listed = {}
for line in open(nets_path):
    words = line.split()
    if len(words) >= 2:
        listed[words[1].replace("\\", "")] = words[0]
before = wiring(released_path)
after = wiring(routed_path)
layers = collections.Counter()
others = []
for name in sorted(set(before) | set(after)):
    old = before.get(name, set())
    new = after.get(name, set())
    if old == new:
        continue
    touched = set()
    for statement in old ^ new:
        words = statement.split()
        touched.add(words[0])
        touched.update(word for word in words if re.match(r"^(VIA|via|M\d+_M\d+|V\d)", word) or "_M" in word and "via" in word.lower())
    for layer in touched:
        layers[layer] += 1
    if name not in listed and not name.startswith("metal_"):
        others.append((name, sorted(touched)))
print(f"{len(others)} nets that the change does not name have new wiring")
for name, touched in others[:50]:
    print(f"  {name}: {' '.join(touched)}")
print("layers and vias in changed wiring: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
kinds = collections.Counter()
for line in open(drc_path):
    if line.startswith("violation type:"):
        kinds[line.split(":", 1)[1].strip()] += 1
    elif not re.match(r"^\s*(srcs|bbox|comment|$)", line) and line.strip():
        sys.exit(f"metal_route_compare: unread line of {drc_path}: {line.strip()}")
print(f"{sum(kinds.values())} violations: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
