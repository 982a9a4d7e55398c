#!/usr/bin/env python3
# Branches of nets that lose pins
"""Cut the branches that served the pins that a metal-only change takes off kept nets.

Reads an edited routed DEF, whose nets already lack the pins that the change moved, the list of
nets to prune ("prune NAME" lines of the change's net list) and the LEFs, and prunes each listed
net's wiring: a wire piece or via that reaches no pin of a cell that the net still connects and has
an end (a wire's end or a via's layer) that meets no other piece is dropped, again and again, so
that only the branches that reach kept pins stay, and a group of joined pieces left with no shape
over a kept cell goes too. Only pieces over a cell that the net served in
the released layout START.def and no longer serves are cut: a kept pin may be reached in ways
that the script does not read, and cutting elsewhere opened tie nets. A patch that the router added for minimum area counts as
no piece, and stays while it touches a kept one. Every other line is written unchanged. Fails on a DEF
statement of a pruned net that it cannot read.

Pieces on a metal layer above TOP, and vias that reach one, stay, so that those layers keep their
masks. Fails on a listed net that the DEF lacks.

Usage: metal_prune.py IN.def OUT.def NETS.txt START.def TOP LEF... > REPORT
"""

import re
import sys
from collections import defaultdict

if len(sys.argv) < 7:
    sys.exit(__doc__)
in_path, out_path, nets_path, start_path, top = sys.argv[1:6]
listed = set()
for line in open(nets_path):
    words = line.split()
    if len(words) == 2 and words[0] == "prune":
        listed.add(words[1].replace("\\", ""))
lef_paths = sys.argv[6:]
top_level = int(top.lstrip("M"))

# Read cell sizes, layer widths and via layers from the LEFs
sizes = {}
widths = {}
areas = {}
via_layers = {}
for path in lef_paths:
    macro = None
    layer = None
    via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "LAYER" and len(words) == 2 and via is None and macro is None:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and macro is None and via is None:
            widths.setdefault(layer, float(words[1]))
        elif words[0] == "AREA" and layer and macro is None and via is None:
            areas.setdefault(layer, float(words[1]))
        elif words[0] == "VIA" and len(words) >= 2 and macro is None:
            via = words[1]
            via_layers[via] = []
        elif words[0] == "LAYER" and via:
            via_layers[via].append(words[1])
        elif words[0] == "END" and len(words) > 1:
            if words[1] == via:
                via = None
            elif words[1] == macro:
                macro = None
            elif words[1] == layer:
                layer = None

text = open(in_path).read()

# Read each listed net's cells in the released layout
start_text = open(start_path).read()
start_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", start_text, flags=re.S | re.M)
if not start_section:
    sys.exit(f"metal_prune: no NETS section in {start_path}")
start_cells = {}
for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", start_section.group(1), flags=re.S | re.M):
    name = match.group(1).replace("\\", "")
    if name in listed:
        start_cells[name] = {inst.replace("\\", "") for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])}
scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M).group(1))

# Read the DEF's own vias
vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, flags=re.S | re.M)
if vias_section:
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", vias_section.group(1), flags=re.S | re.M):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        if layers:
            via_layers[name] = list(layers.groups())
        else:
            via_layers[name] = re.findall(r"\+ RECT (\S+)", body)

# Read the placed cells' boxes
boxes = {}
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.S | re.M).group(1)
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, flags=re.M):
    if master not in sizes:
        continue
    width, height = (value * scale for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    boxes[name.replace("\\", "")] = (int(x), int(y), int(x) + width, int(y) + height)


def metal_layers(via):
    layers = [layer for layer in via_layers.get(via, []) if layer.startswith("M")]
    if len(layers) != 2:
        sys.exit(f"metal_prune: via {via} has metal layers {layers}")
    return layers


# Parse a net's routing into pieces: (layer, box) lists
def pieces(routing, net):
    result = []
    for statement in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + routing):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        rest = words[1:]
        if rest and rest[0] == "TAPER":
            rest = rest[1:]
        points = []
        via = None
        rect = None
        index = 0
        while index < len(rest):
            if rest[index] == "(":
                close = rest.index(")", index)
                points.append(rest[index + 1:close])
                index = close + 1
            elif rest[index] == "RECT":
                close = rest.index(")", index)
                rect = [int(value) for value in rest[index + 2:close]]
                index = close + 1
            else:
                via = rest[index]
                index += 1
        coords = []
        for point in points:
            x = coords[-1][0] if point[0] == "*" else int(point[0])
            y = coords[-1][1] if point[1] == "*" else int(point[1])
            coords.append((x, y))
        if not coords:
            sys.exit(f"metal_prune: unread routing of {net}: {statement}")
        half = widths.get(layer, 0.018) * scale / 2
        shapes = []
        if rect:
            x, y = coords[0]
            shapes.append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
        elif len(coords) >= 2:
            for (x1, y1), (x2, y2) in zip(coords, coords[1:]):
                shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
        if via:
            x, y = coords[-1]
            for via_layer in metal_layers(via):
                shapes.append((via_layer, (x - 1, y - 1, x + 1, y + 1)))
        if not shapes:
            x, y = coords[0]
            shapes.append((layer, (x - half, y - half, x + half, y + half)))

        # Ends that must meet another piece: a wire's two ends, a via's two layers
        ports = []
        if not rect and len(coords) >= 2:
            for x, y in (coords[0], coords[-1]):
                ports.append((layer, (x, y, x, y)))
        if via:
            x, y = coords[-1]
            ports = [port for port in ports if (port[1][0] + port[1][2]) / 2 != x or (port[1][1] + port[1][3]) / 2 != y]
            for via_layer in metal_layers(via):
                ports.append((via_layer, (x, y, x, y)))
        result.append((statement, shapes, rect is not None, ports))
    return result


PATCH_REACH = 60


# The via that a routing statement places, if any
def via_name(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()[1:]
    index = 0
    while index < len(words):
        if words[index] == "(":
            index = words.index(")", index) + 1
        elif words[index] == "RECT":
            index = words.index(")", index) + 1
        elif words[index] == "TAPER":
            index += 1
        else:
            return words[index]
    return None


def inside(a, cell):
    x = (a[0] + a[2]) / 2
    y = (a[1] + a[3]) / 2
    return cell[0] < x < cell[2] and cell[1] < y < cell[3]


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def touch(a, b):
    return a[0] <= b[2] + 1 and b[0] <= a[2] + 1 and a[1] <= b[3] + 1 and b[1] <= a[3] + 1


# Prune each net that loses spare clock pins
nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.S | re.M)
out_entries = []
pruned_nets = 0
dropped_pieces = 0
dropped_pins = 0
report = []
for match in re.finditer(r"^(\s*- (\S+))(.*?;)\s*$", nets_section.group(1), flags=re.S | re.M):
    head, name, entry = match.group(1), match.group(2), match.group(3)
    connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    if name.replace("\\", "") not in listed:
        out_entries.append(match.group(0))
        continue
    listed.discard(name.replace("\\", ""))
    spare_clocks = []
    routed = re.search(r"\+ ROUTED (.*?)(?=\s\+ |\s*;$)", entry, flags=re.S)
    new_entry = entry
    if routed:
        items = pieces(routed.group(0)[len("+ ROUTED "):], name)
        kept_cells = [boxes[inst.replace("\\", "")] for inst, pin in connections
                      if (inst, pin) not in spare_clocks and inst != "PIN" and inst.replace("\\", "") in boxes]
        kept_names = {inst.replace("\\", "") for inst, pin in connections}
        lost_cells = [boxes[inst] for inst in start_cells.get(name.replace("\\", ""), set()) - kept_names if inst in boxes]
        over_lost = [any(inside(box, cell) for _, box in shapes for cell in lost_cells) for _, shapes, _, _ in items]
        terminal = [any(layer == "M1" and any(inside(box, cell) for cell in kept_cells) for layer, box in shapes)
                    for _, shapes, _, _ in items]
        patch = [is_patch for _, _, is_patch, _ in items]
        is_via = [via_name(statement) is not None for statement, _, _, _ in items]
        via_ports = [set((layer, port) for layer, port in ports
                         if via_name(statement) and layer in metal_layers(via_name(statement)))
                     for statement, _, _, ports in items]
        fixed = [any(int(layer.lstrip("M")) > top_level for layer, _ in shapes) for _, shapes, _, _ in items]
        neighbours = defaultdict(set)
        by_layer = defaultdict(list)
        for index, (_, shapes, _, _) in enumerate(items):
            for layer, box in shapes:
                by_layer[layer].append((box, index))
        for layer, entries in by_layer.items():
            for i in range(len(entries)):
                for j in range(i + 1, len(entries)):
                    if entries[i][1] != entries[j][1] and touch(entries[i][0], entries[j][0]):
                        neighbours[entries[i][1]].add(entries[j][1])
                        neighbours[entries[j][1]].add(entries[i][1])
        alive = set(range(len(items)))
        changed = True
        while changed:
            changed = False
            for index in sorted(alive):
                if terminal[index] or patch[index] or fixed[index] or not over_lost[index]:
                    continue
                ports = items[index][3]
                if ports:
                    dangling = any(not any(other != index and other in alive and not patch[other] and overlap(port, box)
                                           for box, other in by_layer[layer])
                                   for layer, port in ports)
                else:
                    dangling = len([other for other in neighbours[index] & alive if not patch[other]]) <= 1
                if dangling:
                    alive.discard(index)
                    changed = True

        # Keep a patch while a kept piece lies near it on its layer
        for index in range(len(items)):
            if not patch[index] or not over_lost[index]:
                continue
            near = False
            for layer, box in items[index][1]:
                grown = (box[0] - PATCH_REACH, box[1] - PATCH_REACH, box[2] + PATCH_REACH, box[3] + PATCH_REACH)
                near = near or any(other in alive and not patch[other] and touch(grown, other_box)
                                   for other_box, other in by_layer[layer])
            if not near:
                alive.discard(index)
        # Drop a via that the cut left as a landing pad
        # A via whose layer met only cut pieces, and meets no other piece now, stands there as a
        # pad below the layer's minimum area (seven such pads in the second approach's build,
        # drt::check_drc) and joins nothing on that layer: it goes, again and again, unless it
        # reaches a layer above TOP. A layer that met no piece before the cut stays, since a via
        # may land there on a cell's pin: taking such a via out opened a tie net.
        cut = set(range(len(items))) - alive
        changed = True
        while changed:
            changed = False
            for index in sorted(alive):
                if not is_via[index] or fixed[index] or not (neighbours[index] & cut):
                    continue
                bare = False
                for layer, port in items[index][3]:
                    if (layer, port) not in via_ports[index]:
                        continue
                    met = {other for box, other in by_layer[layer] if other != index and overlap(port, box)}
                    if met and not (met & alive) and (met & cut):
                        bare = True
                if bare:
                    alive.discard(index)
                    cut.add(index)
                    changed = True
        # Drop a group of joined pieces that the cut left with no shape over a kept cell
        # Such a group can reach no pin of the net, and extraction counts it as a fault.
        seen = set()
        for start in sorted(alive):
            if start in seen:
                continue
            group = {start}
            stack = [start]
            while stack:
                index = stack.pop()
                for other in neighbours[index] & alive:
                    if other not in group:
                        group.add(other)
                        stack.append(other)
            seen |= group
            reaches = any(fixed[index] or any(inside(box, cell) for _, box in items[index][1] for cell in kept_cells)
                          for index in group)
            # A patch stands apart from the wire that it pads, so a group of patches alone stays:
            # the rule above has kept it for lying near a kept piece
            if not reaches and not all(patch[index] for index in group):
                alive -= group
        # Keep a stub of a cut wire where vias stacked on it are left with no wire on its layer
        # A via stack that reaches a kept pin through a layer whose wire the cut took keeps only
        # the vias' own pads there, below the layer's minimum area (four such faults after the
        # pads above went, drt::check_drc): the wire stays from the via for the length that the
        # layer's minimum area asks, and one width more.
        stubs = []
        stubbed = set()
        for index in sorted(alive):
            if not is_via[index]:
                continue
            for layer, port in items[index][3]:
                if (layer, port) not in via_ports[index] or layer == "M1" or (layer, port[:2]) in stubbed:
                    continue
                met = {other for box, other in by_layer[layer] if other != index and overlap(port, box)}
                needed = areas.get(layer, 0.0) / widths.get(layer, 0.018) * scale
                if any(not is_via[other] and (patch[other] or max(box[2] - box[0], box[3] - box[1]) >= needed)
                       for other in met & alive for _, box in items[other][1]):
                    continue
                wires = sorted(other for other in met & cut if not is_via[other] and not patch[other])
                if not wires:
                    continue
                statement = items[wires[0]][0]
                words = statement.replace("(", " ( ").replace(")", " ) ").split()
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", statement)
                coords = []
                for x, y in points:
                    coords.append((coords[-1][0] if x == "*" else int(x), coords[-1][1] if y == "*" else int(y)))
                x, y = port[0], port[1]
                if len(coords) != 2 or (coords[0][0] != coords[1][0] and coords[0][1] != coords[1][1]):
                    continue
                other_end = max(coords, key=lambda c: abs(c[0] - x) + abs(c[1] - y))
                width = widths.get(layer, 0.018)
                length = int(round((areas.get(layer, 0.0) / width + width) * scale))
                dx = (other_end[0] > x) - (other_end[0] < x)
                dy = (other_end[1] > y) - (other_end[1] < y)
                reach = abs(other_end[0] - x) + abs(other_end[1] - y)
                end = (x + dx * min(length, reach), y + dy * min(length, reach))
                prefix = layer + (" TAPER" if "TAPER" in words[:2] else "")
                stubs.append(f"{prefix} ( {x} {y} ) ( {end[0]} {end[1]} )")
                stubbed.add((layer, port[:2]))
        statements = [items[index][0] for index in sorted(alive)] + stubs
        if stubs:
            report.append(f"{name}: {len(stubs)} stubs kept for minimum area")
        dropped_pieces += len(items) - len(alive)
        report.append(f"{name}: {len(items) - len(alive)} of {len(items)} wire pieces cut")
        routing = "+ ROUTED " + "\n      NEW ".join(statements) if statements else ""
        new_entry = new_entry.replace(routed.group(0), routing, 1)
    pruned_nets += 1
    out_entries.append(head + new_entry)

if listed:
    sys.exit(f"metal_prune: no net {sorted(listed)[0]} in {in_path}")
body = "\n".join(out_entries) + "\n"
with open(out_path, "w") as out:
    out.write(text[:nets_section.start(1)] + body + text[nets_section.end(1):])
print("\n".join(report))
print(f"metal_prune: {pruned_nets} nets pruned, {dropped_pieces} wire pieces cut")
