#!/usr/bin/env python3
# Functional ECO cones
"""Write the cells that a functional ECO copies into the released layout.

Reads the netlist synthesized from the new RTL and the list of its registers that differ from
the released netlist, and writes a Tcl file of data for flow/functional_eco.tcl: the new
registers, the changed registers, the gates of every fan-in cone that feeds them, and the leaves
where those cones start (register outputs, macro outputs and input ports), which the layout
already holds under the same names.

Usage: eco_cones.py NEW_NETLIST CHANGED_LIST OUTPUT.tcl REPORT.txt LEF...
"""

import re
import sys
from collections import defaultdict, deque

if len(sys.argv) < 6:
    sys.exit(__doc__)
netlist_path, changed_path, output_path, report_path = sys.argv[1:5]
lef_paths = sys.argv[5:]


# Read pin directions of every master from the LEF files
def read_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


directions = read_directions(lef_paths)


# Read the flat netlist: ports, and each instance with its pin connections
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
    if re.search(r"^\s*assign\s", text, flags=re.M):
        sys.exit("eco_cones: the netlist holds assign statements, which this reader does not follow")
    instances = {}
    token = r"(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+" + token + r"\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.strip().lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net.strip().lstrip("\\")
        instances[name] = (master, pins)
    return inputs, instances


inputs, instances = read_netlist(netlist_path)


def is_sequential(master):
    return "CLK" in directions.get(master, {}) and master.split("_")[0].startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL", "ICG"))


def output_pins(master):
    return [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]


for name, (master, pins) in instances.items():
    if master not in directions:
        sys.exit(f"eco_cones: no LEF view of {master} (instance {name})")

# Find the driver of each net
driver = {}
for name, (master, pins) in instances.items():
    for pin in output_pins(master):
        if pin in pins:
            driver[pins[pin]] = (name, pin)
for port in inputs:
    driver[port] = ("port", port)

# Read the registers that differ and the new ones
changed = []
new = []
with open(changed_path) as listing:
    for line in listing:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind, name = words[0], " ".join(words[1:])
        if name not in instances:
            sys.exit(f"eco_cones: register {name} is not in the new netlist")
        if kind == "new":
            new.append(name)
        elif kind == "differs":
            changed.append(name)
        else:
            sys.exit(f"eco_cones: unknown kind {kind} in {changed_path}")
new_set = set(new)


# Walk back from a register's data pins to the leaves
def cone(register):
    master, pins = instances[register]
    gates = []
    leaves = set()
    seen = set()
    queue = deque(net for pin, net in pins.items() if directions[master].get(pin) == "INPUT" and pin != "CLK")
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            sys.exit(f"eco_cones: net {net} in the cone of {register} has no driver")
        source, pin = driver[net]
        if source == "port":
            leaves.add(net)
            continue
        source_master, source_pins = instances[source]
        if is_sequential(source_master) or not source_master.endswith(tuple(["_R", "_L", "_SL"])):
            leaves.add(net)
            continue
        gates.append(source)
        for input_pin, input_net in source_pins.items():
            if directions[source_master].get(input_pin) == "INPUT":
                queue.append(input_net)
    return gates, leaves, seen


# A register whose cone reaches a new register differs too, since the released netlist has no
# such leaf
cones = {}
for register in instances:
    master, _ = instances[register]
    if not is_sequential(master) or register in new_set:
        continue
    gates, leaves, _ = cone(register)
    reached = {driver[leaf][0] for leaf in leaves} & new_set
    if reached and register not in changed:
        changed.append(register)
for register in changed + new:
    cones[register] = cone(register)

# Gather the gates and nets of the patch
gates = []
gate_set = set()
for register in changed + new:
    for gate in cones[register][0]:
        if gate not in gate_set:
            gate_set.add(gate)
            gates.append(gate)
nets = {}


def local_net(net):
    if net not in nets:
        nets[net] = f"eco_net_{len(nets)}"
    return nets[net]


# Name the leaves of the patch by what drives them in the layout
leaf_lines = []
leaf_nets = set()
for register in changed + new:
    for leaf in sorted(cones[register][1]):
        if leaf in leaf_nets:
            continue
        leaf_nets.add(leaf)
        source, pin = driver[leaf]
        if source == "port":
            leaf_lines.append(f"  {{{local_net(leaf)} port {{{leaf}}}}}")
        elif source in new_set:
            continue
        else:
            leaf_lines.append(f"  {{{local_net(leaf)} pin {{{source}}} {pin}}}")

# Write the data for the layout script
with open(output_path, "w") as out:
    out.write("# Functional ECO patch, written by scripts/eco_cones.py from the new RTL's netlist\n\n")
    out.write("# Nets of the layout where the cones start\nset eco_leaves {\n")
    out.write("\n".join(leaf_lines))
    out.write("\n}\n\n")
    out.write("# New registers: name, master, data and output nets, clock net of the new netlist\nset eco_new_registers {\n")
    for register in new:
        master, pins = instances[register]
        data = " ".join(f"{pin} {local_net(net)}" for pin, net in pins.items() if pin != "CLK")
        out.write(f"  {{{{{register}}} {master} {{{data}}} {{{pins['CLK']}}}}}\n")
    out.write("}\n\n")
    out.write("# Registers of the layout whose data pins take a new cone\nset eco_changed_registers {\n")
    for register in changed:
        master, pins = instances[register]
        data = " ".join(f"{pin} {local_net(net)}" for pin, net in pins.items()
                        if directions[master].get(pin) == "INPUT" and pin != "CLK")
        out.write(f"  {{{{{register}}} {{{data}}}}}\n")
    out.write("}\n\n")
    out.write("# Gates of the cones: name, master and pins\nset eco_gates {\n")
    for index, gate in enumerate(gates):
        master, pins = instances[gate]
        connections = " ".join(f"{pin} {local_net(net)}" for pin, net in pins.items())
        out.write(f"  {{eco_cell_{index} {master} {{{connections}}}}}\n")
    out.write("}\n\n")

    # Registers of the layout that share each new register's clock net in the new netlist
    clocks = defaultdict(list)
    wanted = {instances[register][1]["CLK"] for register in new}
    for name, (master, pins) in instances.items():
        if name in new_set or not is_sequential(master):
            continue
        if pins.get("CLK") in wanted:
            clocks[pins["CLK"]].append(name)
    out.write("# Registers of the layout on each new register's clock\nset eco_clock_peers {\n")
    for clock in sorted(wanted):
        if not clocks[clock]:
            sys.exit(f"eco_cones: no register of the layout shares clock net {clock}")
        peers = " ".join(f"{{{name}}}" for name in clocks[clock])
        out.write(f"  {{{clock}}} {{{peers}}}\n")
    out.write("}\n")

# Report what the patch holds
with open(report_path, "w") as report:
    report.write(f"new registers {len(new)}\n")
    report.write(f"changed registers {len(changed)}\n")
    report.write(f"cone gates {len(gates)}\n")
    report.write(f"leaves {len(leaf_lines)}\n")
    for register in changed:
        report.write(f"changed {register} gates {len(cones[register][0])}\n")
    for register in new:
        report.write(f"new {register} gates {len(cones[register][0])}\n")
print(f"eco_cones: {len(new)} new registers, {len(changed)} changed, {len(gates)} cone gates, {len(leaf_lines)} leaves")
