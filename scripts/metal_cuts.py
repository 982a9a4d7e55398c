#!/usr/bin/env python3
# Cut points of a metal-only change
"""Cut the change's cones at nets that the released layout already has.

Simulates the released layout's netlist and the cones module of scripts/metal_cone.py on the
same random values of the cones' leaves, and gives each net of either a signature. A net of the
cones whose signature equals that of a layout net, or its complement, is taken from the layout:
walking back from the cones' outputs, the first such net on every path becomes an input of the
module, and the logic behind it drops out when synthesis maps the module again. Signatures rest on
PATTERNS random patterns; the sign-off equivalence check proves the result. Writes the cut module,
the list of cuts (input, layout instance and output pin, polarity) and, beside it as
cone_sources.txt, the layout pin that drives each input that the layout has.

Where several layout nets match, the cut takes the one that would arrive first where the net is
used: its arrival in the released layout's timing (ARRIVALS, a pin and its latest arrival a line)
plus PS_PER_UM (--wire, the repeated wire's delay per micron from the change's budget) times the
distance from the net's nearest pin to that place. The place is the changed registers for a net
that feeds only them, else the leaf registers behind it, as LAYOUT.def places them. Among equals
the nearer driver wins. Weighed by arrival alone, the cut of LATE_TAG bit 30's read path took an
inverter by the AHB registers, 298 um from rdata_q[30], over the buffered copy of the same net
whose last buffer stands beside that register, and the path crossed the core twice. Without
ARRIVALS, every candidate's driver pin is written to cone_candidates.txt beside OUT_CUTS, for the
timer.

Usage: metal_cuts.py CONES.tcl CONE.v LAYOUT.v LAYOUT.def OUT_CONE.v OUT_CUTS.txt PATTERNS
         [--arrivals ARRIVALS --wire PS_PER_UM] LIBERTY...
"""

import gzip
import random
import re
import sys
from collections import defaultdict

if len(sys.argv) < 9:
    sys.exit(__doc__)
cones_path, cone_path, layout_path, def_path, out_cone_path, out_cuts_path, patterns = sys.argv[1:8]
liberty_paths = sys.argv[8:]
arrival_of = None
wire_delay = 0.0
if liberty_paths[:1] == ["--arrivals"]:
    arrival_of = {}
    for line in open(liberty_paths[1]):
        pin, value = line.rsplit(None, 1)
        arrival_of[pin] = float(value)
    liberty_paths = liberty_paths[2:]
    if liberty_paths[:1] != ["--wire"]:
        sys.exit("metal_cuts: --arrivals needs --wire PS_PER_UM")
    wire_delay = float(liberty_paths[1])
    liberty_paths = liberty_paths[2:]
width = int(patterns)
mask = (1 << width) - 1
rng = random.Random(1)


# Read every output pin's function and every pin's direction from the Liberty files
def open_liberty(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


functions = {}
directions = defaultdict(dict)
sequential = set()
for path in liberty_paths:
    master = None
    pin = None
    with open_liberty(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                master = match.group(1)
                continue
            match = re.match(r"\s*(?:ff|latch|statetable)\s*\(", line)
            if match and master:
                sequential.add(master)
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and master and pin:
                directions[master][pin] = match.group(1)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and master and pin:
                functions[(master, pin)] = match.group(1)


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


compiled = {key: compile(python_expression(text), str(key), "eval") for key, text in functions.items()}

# Read the cone data: each leaf's layout register and pin
cones = open(cones_path).read()
leaf_pins = {}
for name, inst, pin in re.findall(r"\{(eco_net_\d+) pin \{(.+?)\} (\w+)\}", cones):
    leaf_pins[name] = (inst, pin)

# Read the cones module
cone_text = open(cone_path).read()
inputs = re.findall(r"^\s*input\s+logic\s+(\w+)", cone_text, flags=re.M)
outputs = re.findall(r"^\s*output\s+logic\s+(\w+)", cone_text, flags=re.M)
assigns = re.findall(r"^\s*assign\s+(\w+)\s*=\s*(.*?);", cone_text, flags=re.M)
cone_driver = {name: expr for name, expr in assigns}


# Read the layout's netlist: instances with master and pin connections
def read_layout(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S | re.M):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        cells.append((name.strip(), master, pins))
    return cells


cells = read_layout(layout_path)
by_name = {name.lstrip("\\"): (master, pins) for name, master, pins in cells}

# Give each leaf a random value, in both designs
values = {}
layout_values = {}
for name in inputs:
    values[name] = rng.getrandbits(width)
    if name in leaf_pins:
        inst, pin = leaf_pins[name]
        entry = by_name.get(inst)
        if entry is None or pin not in entry[1]:
            sys.exit(f"metal_cuts: leaf {inst}/{pin} is not in the layout netlist")
        layout_values[entry[1][pin]] = values[name]

# Simulate the layout's combinational cells whose inputs all have values
loads = defaultdict(list)
for index, (name, master, pins) in enumerate(cells):
    if master in sequential:
        continue
    for pin, net in pins.items():
        if directions[master].get(pin) == "input":
            loads[net].append(index)
ready = list(range(len(cells)))
done = set()
driver_of = {}
while ready:
    next_ready = []
    for index in ready:
        if index in done:
            continue
        name, master, pins = cells[index]
        if master in sequential:
            continue
        ins = {pin: net for pin, net in pins.items() if directions[master].get(pin) == "input"}
        if any(net not in layout_values for net in ins.values()):
            continue
        outs = [pin for pin in pins if directions[master].get(pin) == "output" and (master, pin) in compiled]
        if not outs and not ins:
            continue
        done.add(index)
        v = {pin: layout_values[net] for pin, net in ins.items()}
        for pin in outs:
            net = pins[pin]
            layout_values[net] = eval(compiled[(master, pin)], {}, {"v": v}) & mask
            driver_of[net] = (name.lstrip("\\"), pin)
            next_ready.extend(loads[net])
    ready = next_ready

signature = defaultdict(list)
for net, value in layout_values.items():
    if net in driver_of:
        signature[value].append(net)


# Simulate the cones
def cone_value(name, seen=None):
    if name in values:
        return values[name]
    expr = cone_driver[name]
    result = eval(re.sub(r"\b(eco_net_\d+|_\d+_)\b", r"cone_value('\1')", expr.replace("~", "mask ^ ")),
                  {"cone_value": cone_value, "mask": mask})
    values[name] = result & mask
    return values[name]


for name in outputs:
    cone_value(name)

# Read the places of the layout's cells
def_text = open(def_path).read()
scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, flags=re.M).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, flags=re.S | re.M).group(1)
place = {}
for name, x, y in re.findall(r"^\s*- (\S+) \S+[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, flags=re.M):
    place[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)


# Find where each net of the cones is used
def support(name, seen=None):
    if name in inputs:
        return {name}
    result = set()
    for other in re.findall(r"\b(eco_net_\d+)\b", cone_driver[name]):
        result |= support(other)
    return result


changed_outputs = set(re.findall(r"\{\{.+?\} \{D (eco_net_\d+)\}\}", cones))
changed_places = [place[inst] for inst in re.findall(r"\{\{(.+?)\} \{D eco_net_\d+\}\}", cones) if inst in place]
readers = defaultdict(set)
for name, expr in cone_driver.items():
    for other in re.findall(r"\b(eco_net_\d+)\b", expr):
        readers[other].add(name)


def reaches(name):
    result = set()
    stack = [name]
    while stack:
        current = stack.pop()
        if current in outputs:
            result.add(current)
        stack.extend(readers[current])
    return result


def target_place(name):
    ends = reaches(name)
    if ends and ends <= changed_outputs and changed_places:
        points = changed_places
    else:
        points = [place[leaf_pins[leaf][0]] for leaf in support(name) if leaf in leaf_pins and leaf_pins[leaf][0] in place]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


candidates = set()
net_cells = defaultdict(set)
for name, master, pins in cells:
    for pin, net in pins.items():
        net_cells[net].add(name.lstrip("\\"))
choices = []


def nearest_net(nets, point, name):
    for net in nets:
        candidates.add(driver_of[net])

    def distance(net):
        inst = driver_of[net][0]
        if point is None or inst not in place:
            return float("inf")
        return abs(place[inst][0] - point[0]) + abs(place[inst][1] - point[1])

    # The net is tapped where it passes, so its nearest pin to the place of use counts
    def reach(net):
        if point is None:
            return 0.0
        return min(abs(place[inst][0] - point[0]) + abs(place[inst][1] - point[1])
                   for inst in net_cells[net] if inst in place)

    def arrival(net):
        if arrival_of is None:
            return 0.0
        pin = "/".join(driver_of[net])
        if pin not in arrival_of:
            sys.exit(f"metal_cuts: no arrival for {pin}")
        return round((arrival_of[pin] + wire_delay * reach(net)) / 10.0)
    best = min(sorted(nets), key=lambda net: (arrival(net), distance(net)))
    if arrival_of is not None and len(nets) > 1:
        choices.append((name, best, [(net, arrival_of["/".join(driver_of[net])], reach(net)) for net in sorted(nets)]))
    return best


# Walk back from the outputs and cut at the first net that the layout has
cuts = {}
seen = set()
stack = list(outputs)
while stack:
    name = stack.pop()
    if name in seen or name in inputs:
        continue
    seen.add(name)
    value = values[name]
    if name not in outputs:
        for polarity, target in (("same", value), ("inverted", value ^ mask)):
            if target in signature and target not in (0, mask):
                net = nearest_net(signature[target], target_place(name), name)
                cuts[name] = (net, driver_of[net], polarity)
                break
        if name in cuts:
            continue
    stack.extend(re.findall(r"\b(eco_net_\d+)\b", cone_driver[name]))

# Write the cut module: each cut net becomes an input, inverted where the layout has its complement
lines = []
cut_inputs = []
for line in cone_text.splitlines():
    match = re.match(r"^\s*assign\s+(\w+)\s*=", line)
    if match and match.group(1) in cuts:
        name = match.group(1)
        net, driver, polarity = cuts[name]
        cut = f"cut_{name}"
        cut_inputs.append(cut)
        lines.append(f"  assign {name} = {'~' if polarity == 'inverted' else ''}{cut};")
        continue
    lines.append(line)
text = "\n".join(lines) + "\n"
text = text.replace("module metal_cone (\n", "module metal_cone (\n" + "".join(f"  input  logic {cut},\n" for cut in cut_inputs), 1)
text = text.replace("written by scripts/metal_cone.py from the new RTL's netlist",
                    "written by scripts/metal_cone.py from the new RTL's netlist and cut by scripts/metal_cuts.py")
with open(out_cone_path, "w") as out:
    out.write(text)
with open(out_cuts_path.replace("cone_cuts.txt", "cone_candidates.txt"), "w") as out:
    for inst, pin in sorted(candidates):
        out.write(f"candidate {{{inst}}} {pin}\n")
with open(out_cuts_path.replace("cone_cuts.txt", "cone_sources.txt"), "w") as out:
    for name in inputs:
        if name in leaf_pins:
            out.write(f"{name} {{{leaf_pins[name][0]}}} {leaf_pins[name][1]}\n")
    for name, (net, (inst, pin), polarity) in sorted(cuts.items()):
        out.write(f"cut_{name} {{{inst}}} {pin}\n")
with open(out_cuts_path, "w") as out:
    out.write(f"# Cuts of the cones at layout nets, written by scripts/metal_cuts.py ({width} random patterns)\n")
    for name, (net, (inst, pin), polarity) in sorted(cuts.items()):
        out.write(f"cut_{name} {inst} {pin} {polarity} {net}\n")
if arrival_of is not None:
    with open(out_cuts_path.replace("cone_cuts.txt", "cone_choices.txt"), "w") as out:
        out.write(f"# Equal layout nets of each cut: arrival ps, nearest pin's distance um to the place of use, and"
                  f" the estimate at {wire_delay} ps/um; * marks the one taken. Written by scripts/metal_cuts.py\n")
        for name, best, entries in sorted(choices):
            for net, arrival, reach in sorted(entries, key=lambda e: e[1] + wire_delay * e[2]):
                out.write(f"cut_{name} {'*' if net == best else ' '} {net} {arrival:.1f} {reach:.1f}"
                          f" {arrival + wire_delay * reach:.1f}\n")
print(f"metal_cuts: {len(layout_values)} layout nets simulated, {len(cuts)} cone nets cut: "
      + ", ".join(f"{name}={net}{'~' if polarity == 'inverted' else ''}" for name, (net, _, polarity) in sorted(cuts.items())))
