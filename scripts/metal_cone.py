#!/usr/bin/env python3
# Cone of a metal-only change
"""Write the cones of a functional change as a module for synthesis onto spare cells.

Reads the cone data that scripts/eco_cones.py wrote from the new RTL's netlist and the Liberty
files of the cells, and writes a Verilog module whose inputs are the leaves of the cones and the
outputs of the new registers, and whose outputs are the data inputs of the new and changed
registers. Each gate becomes an assignment of its Liberty function, so that synthesis can map the
logic again onto the masters that the spare groups hold. Also writes the list of masters that
synthesis may not use: every master of the libraries that no spare group holds.

Usage: metal_cone.py CONES.tcl MODULE.v DONT_USE.txt SPARE_MASTERS LIBERTY...
"""

import gzip
import re
import sys

if len(sys.argv) < 6:
    sys.exit(__doc__)
cones_path, module_path, dont_use_path, spare_list = sys.argv[1:5]
liberty_paths = sys.argv[5:]
spare_masters = set(spare_list.split(","))


# Read a Tcl list of lists as the cone writer formats it
def tcl_items(text, name):
    match = re.search(r"^set " + re.escape(name) + r" \{\n(.*?)^\}", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"metal_cone: no list {name} in {cones_path}")
    items = []
    for line in match.group(1).splitlines():
        line = line.strip()
        if line:
            items.append(line)
    return items


def tcl_words(text):
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                words.append(word)
                word = ""
        elif char == " " and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


text = open(cones_path).read()
leaves = [tcl_words(tcl_words(item)[0]) for item in tcl_items(text, "eco_leaves")]
new_registers = [tcl_words(tcl_words(item)[0]) for item in tcl_items(text, "eco_new_registers")]
changed_registers = [tcl_words(tcl_words(item)[0]) for item in tcl_items(text, "eco_changed_registers")]
gates = [tcl_words(tcl_words(item)[0]) for item in tcl_items(text, "eco_gates")]


# Read the function of each output pin and the masters of the libraries
def open_liberty(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


functions = {}
masters = []
for path in liberty_paths:
    master = None
    pin = None
    with open_liberty(path) as liberty:
        for line in liberty:
            cell = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if cell:
                master = cell.group(1)
                masters.append(master)
                continue
            pin_match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if pin_match:
                pin = pin_match.group(1)
                continue
            function = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if function and master and pin:
                functions[(master, pin)] = function.group(1)


# Turn a Liberty function into a Verilog expression on the gate's nets
def expression(function, pins):
    def pin_net(match):
        name = match.group(0)
        if name not in pins:
            sys.exit(f"metal_cone: pin {name} of function {function} is not connected")
        return pins[name]

    result = function.replace("!", "~").replace("*", "&").replace("+", "|")
    result = re.sub(r"\b[A-Za-z_]\w*\b", pin_net, result)
    return result


# Write the module
inputs = [leaf[0] for leaf in leaves] + [dict(zip(r[2].split()[::2], r[2].split()[1::2]))["QN"] for r in new_registers]
outputs = [dict(zip(r[2].split()[::2], r[2].split()[1::2]))["D"] for r in new_registers]
outputs += [dict(zip(r[1].split()[::2], r[1].split()[1::2]))["D"] for r in changed_registers]
lines = ["// Cones of the change, written by scripts/metal_cone.py from the new RTL's netlist", "",
         "module metal_cone ("]
lines.append(",\n".join([f"  input  logic {name}" for name in inputs] + [f"  output logic {name}" for name in outputs]))
lines.append(");")
driven = set()
body = []
for name, master, pins_text in gates:
    words = pins_text.split()
    pins = dict(zip(words[::2], words[1::2]))
    outs = [pin for pin in pins if (master, pin) in functions]
    if len(outs) != 1:
        sys.exit(f"metal_cone: gate {name} ({master}) has {len(outs)} outputs with a function")
    out = outs[0]
    if pins[out] not in outputs and pins[out] not in driven:
        lines.append(f"  logic {pins[out]};")
    driven.add(pins[out])
    body.append(f"  assign {pins[out]} = {expression(functions[(master, out)], pins)};")
lines += body + ["endmodule", ""]
for name in outputs:
    if name not in driven and name not in inputs:
        sys.exit(f"metal_cone: output {name} has no driver in the cones")
with open(module_path, "w") as module:
    module.write("\n".join(lines))

# List the masters that synthesis may not use
barred = sorted(set(masters) - spare_masters)
missing = spare_masters - set(masters)
if missing:
    sys.exit(f"metal_cone: spare masters not in the libraries: {' '.join(sorted(missing))}")
with open(dont_use_path, "w") as out:
    out.write("\n".join(barred) + "\n")
print(f"metal_cone: {len(gates)} gates, {len(inputs)} inputs, {len(outputs)} outputs, "
      f"{len(barred)} masters barred")
