#!/usr/bin/env python3
# Splice of a metal-only change's wiring
"""Put the wiring of the routed nets into the edited layout.

A net that the routing stage routed in full takes that wiring in place of none; a kept net that
gained pins keeps its wiring and adds the routed branches; a net that the router was free to move
takes the wiring that it left. Every other net, and every other line of the edited DEF, is written
unchanged. Fails on a listed net that either DEF lacks, or that the
router left without wires while it has two pins or more.

The routing stage routes a kept net's branches as a net of their own, which BRANCHES.txt names.

Usage: metal_splice.py EDITED.def ROUTED.def NETS.txt BRANCHES.txt OUTPUT.def
"""

import re
import sys

if len(sys.argv) != 6:
    sys.exit(__doc__)
edited_path, routed_path, nets_path, branches_path, output_path = sys.argv[1:]

routes = set()
branches = set()
for line in open(nets_path):
    words = line.split()
    if words and words[0] == "route":
        routes.add(words[1])
    elif words and words[0] == "branch":
        branches.add(words[1])


# Read the entries of the NETS section: name, text from "- name" to the closing ";"
def net_entries(path):
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, flags=re.M)
    end = re.search(r"^END NETS", text, flags=re.M)
    if not start or not end:
        sys.exit(f"metal_splice: no NETS section in {path}")
    body = text[start.end():end.start()]
    entries = re.findall(r"^\s*- (\S+)(.*?;)\s*$", body, flags=re.S | re.M)
    return text, start.end(), end.start(), entries


def routing(entry):
    match = re.search(r"\+ ROUTED (.*?)(?=\s\+ |\s*;$)", entry, flags=re.S)
    return match.group(1) if match else None


branch_net = {}
for line in open(branches_path):
    words = line.split()
    if len(words) == 2:
        branch_net[words[1]] = words[0]
if set(branch_net) != branches:
    sys.exit(f"metal_splice: {branches_path} does not name a branch net for each branched net")
edited_text, body_start, body_end, edited = net_entries(edited_path)
_, _, _, routed = net_entries(routed_path)
routed_by_name = {name: entry for name, entry in routed}
pins = {name: len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+")[0])) for name, entry in routed}

lines = []
done = set()
moved = 0
for name, entry in edited:
    if name in routes or name in branches:
        source = branch_net.get(name, name)
        if source not in routed_by_name:
            sys.exit(f"metal_splice: net {source} is not in {routed_path}")
        wiring = routing(routed_by_name[source])
        if wiring is None:
            if pins[source] >= 2 or name in branches:
                sys.exit(f"metal_splice: net {source} has {pins[source]} pins and no wires")
        elif name in routes:
            if routing(entry) is not None:
                sys.exit(f"metal_splice: net {name} was to lose its wires and still has some")
            entry = re.sub(r"\s*;$", f"\n      + ROUTED {wiring} ;", entry, flags=re.S)
        else:
            if routing(entry) is None:
                entry = re.sub(r"\s*;$", f"\n      + ROUTED {wiring} ;", entry, flags=re.S)
            else:
                old = routing(entry)
                entry = entry.replace(old, old.rstrip() + f"\n      NEW {wiring}", 1)
        done.add(name)
    elif name in routed_by_name and routing(entry) is not None and routing(routed_by_name[name]) is not None:
        wiring = routing(routed_by_name[name])
        if wiring != routing(entry):
            moved += 1
        entry = entry.replace(routing(entry), wiring, 1)
    lines.append(f"    - {name}{entry}")
missing = (routes | branches) - done
if missing:
    sys.exit(f"metal_splice: nets not in {edited_path}: {' '.join(sorted(missing))}")
with open(output_path, "w") as out:
    out.write(edited_text[:body_start])
    out.write("\n".join(lines) + "\n")
    out.write(edited_text[body_end:])
print(f"metal_splice: {len(routes)} nets routed, {len(branches)} nets branched, {moved} other nets moved by the router")
