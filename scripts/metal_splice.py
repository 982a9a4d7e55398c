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


# Order a branch's wiring so that each path starts where the wiring before it already lies
# A layout reader joins a path to the net's wiring only at the point where the path starts, and
# only where that point is a point of the wiring so far: a branch appended as the router wrote it
# started at a point of its own and met the net's wire mid-segment, and extraction read eleven
# such nets as open. Each branch path is taken, reversed where its end is the known point, once
# one of its ends lies on the wiring so far; a wire segment of the net that the branch meets
# inside is split there first. A branch that meets none of the wiring, one onto the net's nearest
# pin, is appended as it is, since it joins the net at that pin.
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def parse_path(statement):
    words = statement.split()
    layer = words[0]
    head = [layer] + ([words[1]] if len(words) > 1 and re.fullmatch(r"TAPER|\d+", words[1]) else [])
    points = []
    for x, y in POINT.findall(statement):
        points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
    tail = POINT.sub("", statement[len(" ".join(head)):]).split()
    return head, points, tail


def join_branch(old, branch):
    paths = [parse_path(statement) for statement in re.split(r"\s+NEW\s+", old.strip())]
    known = {}
    for index, (head, points, tail) in enumerate(paths):
        for point in points:
            known.setdefault((head[0], point), index)
    pending = [parse_path(statement) for statement in re.split(r"\s+NEW\s+", branch.strip())]
    out = []
    splits = 0

    def on_wire(layer, point):
        for index, (head, points, tail) in enumerate(paths):
            if head[0] != layer or len(points) != 2 or tail:
                continue
            (x1, y1), (x2, y2) = points
            if (x1 == x2 == point[0] and min(y1, y2) < point[1] < max(y1, y2)) or \
                    (y1 == y2 == point[1] and min(x1, x2) < point[0] < max(x1, x2)):
                return index
        return None

    def layers_of(head, tail):
        result = [head[0]]
        if tail and tail[0] not in ("RECT",) and re.fullmatch(r"VIA\d+\S*", tail[0]):
            level = int(re.search(r"\d", tail[0]).group())
            result = [f"M{level}", f"M{level + 1}"]
        return result

    while pending:
        taken = None
        for index, (head, points, tail) in enumerate(pending):
            for layer in layers_of(head, tail):
                for end, flip in ((points[0], False), (points[-1], True)):
                    if flip and (len(points) < 2 or tail):
                        continue
                    if (layer, end) in known:
                        taken = (index, flip)
                    else:
                        inside = on_wire(layer, end)
                        if inside is not None:
                            h, p, t = paths[inside]
                            paths[inside] = (h, [p[0], end], t)
                            paths.append((h, [end, p[1]], t))
                            known[(layer, end)] = inside
                            splits += 1
                            taken = (index, flip)
                    if taken:
                        break
                if taken:
                    break
            if taken:
                break
        if taken is None:
            return None, 0
        index, flip = taken
        head, points, tail = pending.pop(index)
        if flip:
            points = points[::-1]
        for layer in layers_of(head, tail):
            for point in points:
                known.setdefault((layer, point), len(paths))
        paths.append((head, points, tail))
        out.append(None)
    text = "\n      NEW ".join(
        " ".join(head + [f"( {x} {y} )" for x, y in points] + tail) for head, points, tail in paths)
    return text, splits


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
split_total = 0
at_pins = 0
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
                joined, splits = join_branch(old, wiring)
                if joined is None:
                    # A branch onto the net's nearest pin meets the wiring only through that pin
                    joined = old.rstrip() + f"\n      NEW {wiring}"
                    at_pins += 1
                split_total += splits
                entry = entry.replace(old, joined, 1)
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
print(f"metal_splice: {len(routes)} nets routed, {len(branches)} nets branched ({split_total} of their wires split where a"
      f" branch starts, {at_pins} joined at a pin), {moved} other nets moved by the router")
