#!/usr/bin/env python3
# Setup budget of a metal-only change's read path at the slow corner
"""Write the setup budget of one register-to-register path of a metal-only change.

The wire's resistance and capacitance per micron on each routing layer are fitted by least
squares to an extracted layout: every routed net of DEF with at least 20 um of wire gives its
length per layer (from DEF) and its total capacitance and summed resistance (from SPEF). The cells'
delays come from the Liberty tables (bilinear in input slew and load). A repeater stage is a
REPEATER driving LENGTH microns of wire, half on each of two layers (LAYERS, the two directions
of a long run) into the next REPEATER's input: the Elmore delay of the wire is added to the
cell's table delay, and the output slew is taken round the chain until it settles. The budget is
the period less uncertainty, setup, the clock's launch-to-capture skew, the launching register's
clock to output and each gate of the path; what is left, over the chain's delay per micron, is the
longest straight run that fits.

Usage: metal_budget.py --def DEF --spef SPEF --period PS --uncertainty FRACTION --skew PS
         --setup-slew PS [--launch MASTER:PIN:LOAD_FF] [--given TEXT=PS ...] --gate MASTER:PIN:LOAD_FF ...
         --repeater MASTER --layers M4,M5 --capture MASTER LIBERTY...
"""

import argparse
import collections
import gzip
import math
import re
import sys


def fail(message):
    sys.exit(f"metal_budget: {message}")


# Read the timing tables and input capacitances of every cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            cells[name] = text[start:index]
    return cells


def pin_block(cell_text, pin):
    match = re.search(r"\n\s*pin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(pin), cell_text)
    if not match:
        return None
    depth = 1
    index = match.end()
    while depth:
        if cell_text[index] == "{":
            depth += 1
        elif cell_text[index] == "}":
            depth -= 1
        index += 1
    return cell_text[match.end():index]


def table(block, kind):
    match = re.search(r"\b%s\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                      r"\s*values\s*\((.*?)\);" % kind, block, flags=re.S)
    if not match:
        return None
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
    return ([float(v) for v in match.group(1).split(",")], [float(v) for v in match.group(2).split(",")], rows)


def lookup(entry, slew, load):
    index_1, index_2, rows = entry

    def bracket(axis, value):
        for i in range(len(axis) - 2):
            if value < axis[i + 1]:
                return i
        return len(axis) - 2
    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    tx = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    ty = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return (rows[i][j] * (1 - tx) * (1 - ty) + rows[i + 1][j] * tx * (1 - ty)
            + rows[i][j + 1] * (1 - tx) * ty + rows[i + 1][j + 1] * tx * ty)


def groups(block, kind):
    result = []
    for match in re.finditer(r"\b%s\s*\(\s*\)\s*\{" % kind, block):
        depth = 1
        index = match.end()
        while depth:
            if block[index] == "{":
                depth += 1
            elif block[index] == "}":
                depth -= 1
            index += 1
        result.append(block[match.end():index])
    return result


# The slowest arc into an output pin: the largest delay over its timing groups and both edges
def arc(cells, master, pin, slew, load):
    if master not in cells:
        fail(f"no cell {master} in the Liberty files")
    block = pin_block(cells[master], pin)
    if block is None:
        fail(f"no pin {pin} on {master}")
    worst = None
    for body in groups(block, "timing"):
        related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", body).group(1)
        for edge in ("rise", "fall"):
            delay = table(body, f"cell_{edge}")
            transition = table(body, f"{edge}_transition")
            if delay is None or transition is None:
                continue
            value = (lookup(delay, slew, load), lookup(transition, slew, load), related, edge)
            if worst is None or value[0] > worst[0]:
                worst = value
    if worst is None:
        fail(f"no timing table for {master}/{pin}")
    return worst


def input_cap(cells, master, pin):
    block = pin_block(cells[master], pin)
    match = re.search(r"\bcapacitance\s*:\s*([\d.]+)", block or "")
    if not match:
        fail(f"no capacitance for {master}/{pin}")
    return float(match.group(1))


def setup_time(cells, master, slew):
    block = pin_block(cells[master], "D")
    worst = 0.0
    for body in groups(block or "", "timing"):
        if "setup_rising" not in body:
            continue
        for edge in ("rise", "fall"):
            entry = table(body, f"{edge}_constraint")
            if entry:
                worst = max(worst, lookup(entry, slew, 20.0))
    if worst == 0.0:
        fail(f"no setup table for {master}/D")
    return worst


# Fit resistance and capacitance per micron of each layer to the extracted layout
def fit_layers(def_path, spef_path):
    try:
        import numpy
    except ImportError:
        fail("numpy is needed for the fit")
    text = open(def_path).read()
    nets = text[text.find("\nNETS "):text.find("END NETS")]
    lengths = {}
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", nets, flags=re.M | re.S):
        body = match.group(2)
        if "+ ROUTED" not in body:
            continue
        per = collections.Counter()
        for piece in re.split(r"\+ ROUTED|\bNEW\b", body[body.find("+ ROUTED"):]):
            words = piece.split()
            if not words:
                continue
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece)
            last = None
            for x, y in points:
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                per[words[0]] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        lengths[match.group(1).replace("\\", "")] = per
    spef = open(spef_path).read()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", spef[:spef.find("*D_NET")], flags=re.M))
    layers = sorted({layer for per in lengths.values() for layer in per if re.match(r"M\d$", layer)})
    cap_rows, caps, res_rows, ress = [], [], [], []
    for match in re.finditer(r"\*D_NET \*(\d+) (\S+)\n(.*?)\*END", spef, flags=re.S):
        per = lengths.get(names.get(match.group(1), "").replace("\\", ""))
        if not per or sum(per.values()) < 20000:
            continue
        body = match.group(3)
        resistance = sum(float(line.split()[-1]) for line in body[body.find("*RES"):].split("\n")[1:]
                         if len(line.split()) == 4)
        cap_rows.append([per[layer] / 1000 for layer in layers] + [1.0])
        caps.append(float(match.group(2)) * 1000)
        res_rows.append([per[layer] / 1000 for layer in layers])
        ress.append(resistance)
    if len(caps) < 100:
        fail(f"only {len(caps)} nets to fit")
    c = numpy.linalg.lstsq(numpy.array(cap_rows), numpy.array(caps), rcond=None)[0]
    r = numpy.linalg.lstsq(numpy.array(res_rows), numpy.array(ress), rcond=None)[0]
    return {layer: (float(r[i]), float(c[i])) for i, layer in enumerate(layers)}, len(caps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--uncertainty", type=float, required=True)
    parser.add_argument("--skew", type=float, required=True)
    parser.add_argument("--setup-slew", type=float, required=True)
    parser.add_argument("--launch")
    parser.add_argument("--given", action="append", default=[],
                        help="a delay taken from a timing report, as TEXT=PS")
    parser.add_argument("--gate", action="append", default=[])
    parser.add_argument("--repeater", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--capture", required=True)
    parser.add_argument("--slew-limit", type=float, default=320.0)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    cells = read_liberty(args.liberty)
    rc, fitted = fit_layers(args.def_path, args.spef)
    print(f"Wire per micron, fitted to {fitted} routed nets of {args.def_path} and {args.spef}:")
    for layer, (r, c) in sorted(rc.items()):
        print(f"  {layer}: {r:6.2f} ohm/um {c:6.4f} fF/um")
    run_layers = args.layers.split(",")
    r = sum(rc[layer][0] for layer in run_layers) / len(run_layers)
    c = sum(rc[layer][1] for layer in run_layers) / len(run_layers)
    print(f"A long run on {' and '.join(run_layers)}, half on each: {r:.2f} ohm/um, {c:.4f} fF/um")

    lines = []
    total = 0.0

    def add(name, value):
        nonlocal total
        total += value
        lines.append((name, value))
    available = args.period
    uncertainty = args.period * args.uncertainty
    setup = setup_time(cells, args.capture, args.setup_slew)
    add(f"clock uncertainty, {args.uncertainty * 100:.0f}% of the period", uncertainty)
    add(f"setup of {args.capture} at {args.setup_slew:.0f} ps data slew", setup)
    add("launch clock later than capture clock", args.skew)
    slew = 20.0
    if args.launch:
        master, pin, load = args.launch.split(":")
        delay, slew, _, _ = arc(cells, master, pin, 45.0, float(load))
        add(f"clock to output, {master}/{pin} into {float(load):.1f} fF at 45 ps clock slew", delay)
    for given in args.given:
        text, value = given.rsplit("=", 1)
        add(text, float(value))
    for gate in args.gate:
        master, pin, load = gate.split(":")
        delay, slew, _, _ = arc(cells, master, pin, slew, float(load))
        add(f"{master}/{pin} into {float(load):.1f} fF at {slew:.0f} ps output slew", delay)
    left = available - total
    print()
    print(f"Budget against the period of {available:.1f} ps:")
    for name, value in lines:
        print(f"  {value:7.1f} ps  {name}")
    print(f"  {left:7.1f} ps  left for wire and repeaters")

    repeater_cap = input_cap(cells, args.repeater, "A")
    print()
    print(f"Repeater stage: {args.repeater} driving L um of wire into the next {args.repeater} ({repeater_cap:.2f} fF):")
    print("     L um   stage ps   slew ps   ps per 10 um")
    best = None
    for length in (20, 40, 60, 80, 100, 120, 150, 200, 250):
        load = c * length + repeater_cap
        slew = 20.0
        for _ in range(20):
            delay, out_slew, _, _ = arc(cells, args.repeater, "Y", slew, load)
            wire = 0.69 * r * length * (c * length / 2 + repeater_cap) * 1e-3
            wire_slew = math.sqrt(out_slew ** 2 + (2.2 * r * length * (c * length / 2 + repeater_cap) * 1e-3) ** 2)
            if abs(wire_slew - slew) < 0.1:
                break
            slew = wire_slew
        stage = delay + wire
        per = stage / length * 10
        print(f"  {length:7d} {stage:10.1f} {slew:9.1f} {per:12.2f}")
        if slew <= args.slew_limit and (best is None or per < best[1]):
            best = (length, per, stage)
    length, per, stage = best
    run = left / per * 10
    print()
    print(f"Repeater spacing: {length} um ({stage:.1f} ps a stage, {per:.2f} ps per 10 um)")
    print(f"Longest straight run that fits: {run:.0f} um")


if __name__ == "__main__":
    main()
