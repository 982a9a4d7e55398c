#!/usr/bin/env python3
"""Measure the spare cells of a final layout.

Reads a level's final DEF with the cell LEFs, finds the spare groups by their instance names
(PREFIX + group number + type + count), and checks that:
  - every group holds the whole mix that the level's settings give;
  - every placed logic cell (a standard cell that is no tap, fill or spare) lies within the
    level's distance of a group's centre;
  - every input of a spare is connected: a spare whose output is unconnected (unused) has each
    input on a tie net of its own group, and its clock pin on a driven net;
  - every unit that the settings name holds a group.
It prints the groups by unit, the cells by type, the farthest logic cell, the share of
standard-cell area and the leakage that the spares add, and writes the spare inventory (instance,
type, location, group, tie nets) as CSV. It ends with SPARES PASS or SPARES FAIL and exits 1 on a
failure, and on anything that it cannot read.

Usage: check_spares.py SETTINGS.json FINAL.def INVENTORY.csv LEF... [--lib LIB...]
SETTINGS.json holds level, prefix, group (master: count), tie_low, tie_high, distance, units,
physical (masters that are not logic).
"""

import argparse
import collections
import csv
import gzip
import json
import math
import re
import sys


def fail_exit(message):
    print(f"check_spares: {message}")
    print("SPARES FAIL (could not run)")
    sys.exit(1)


def read_lefs(paths):
    """Size and pin directions of each macro of the LEFs."""
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail_exit(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            klass = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\S+)", pin.group(2))
                use = re.search(r"USE\s+(\S+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      use.group(1).rstrip(";") if use else "SIGNAL")
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "class": klass.group(1) if klass else "",
                "pins": pins,
            }
    return macros


def read_leakage(paths):
    """Leakage of each cell in nanowatts from Liberty files: its cell_leakage_power, or else the mean of
    its state-dependent values."""
    leakage = {}
    scale = {"1pW": 1e-3, "1nW": 1.0, "1uW": 1e3, "1mW": 1e6}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            text = opener(path, "rt").read()
        except OSError as error:
            fail_exit(f"cannot read {path}: {error}")
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
        if not unit or unit.group(1) not in scale:
            fail_exit(f"no leakage unit in {path}")
        factor = scale[unit.group(1)]
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for (begin, name), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
            body = text[begin:end]
            total = re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", body)
            states = [float(value) for value in
                      re.findall(r"leakage_power\s*\(\s*\)\s*\{[^{}]*?value\s*:\s*\"?([\d.eE+-]+)", body)]
            if total:
                leakage[name] = float(total.group(1)) * factor
            elif states:
                leakage[name] = sum(states) / len(states) * factor
    return leakage


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail_exit(f"cannot read {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail_exit(f"no units in {path}")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail_exit(f"no COMPONENTS in {path}")
    components = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        words = entry.split()
        name, master = words[1], words[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[name] = {
            "master": master,
            "at": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else "",
        }
    if len(components) != int(section.group(1)):
        fail_exit(f"read {len(components)} components of {section.group(1)} in {path}")
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail_exit(f"no NETS in {path}")
    pin_net = {}
    nets = collections.defaultdict(list)
    count = 0
    for entry in re.split(r";\s*\n", section.group(2)):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        count += 1
        name = entry.split()[1]
        head = re.split(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)\b", entry)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pin_net[(inst, pin)] = name
            nets[name].append((inst, pin))
    if count != int(section.group(1)):
        fail_exit(f"read {count} nets of {section.group(1)} in {path}")
    return components, pin_net, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("settings")
    parser.add_argument("def_file")
    parser.add_argument("inventory")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--functions", help="list of used spares: instance, master and function, tab-separated")
    args = parser.parse_args()
    functions = {}
    if args.functions:
        try:
            for line in open(args.functions):
                words = line.rstrip("\n").split("\t")
                if len(words) != 3:
                    fail_exit(f"unread line of {args.functions}: {line.strip()}")
                functions[words[0]] = words[2]
        except OSError as error:
            fail_exit(f"cannot read {args.functions}: {error}")

    try:
        settings = json.load(open(args.settings))
    except (OSError, ValueError) as error:
        fail_exit(f"cannot read settings {args.settings}: {error}")
    for key in ("level", "prefix", "group", "tie_low", "tie_high", "distance", "units", "physical"):
        if key not in settings:
            fail_exit(f"settings lack {key}")
    macros = read_lefs(args.lefs)
    leakage = read_leakage(args.lib)
    components, pin_net, nets = read_def(args.def_file)

    prefix = settings["prefix"]
    name_form = re.compile(re.escape(prefix) + r"(\d+)_([a-z0-9]+)_(\d+)$")
    ties = {settings["tie_low"], settings["tie_high"]}
    failures = []

    def center(component):
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            fail_exit(f"no size for {component['master']}")
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"]
        return x + width / 2, y + height / 2

    # Groups, logic and areas
    groups = collections.defaultdict(list)
    logic = []
    logic_area = 0.0
    for name, component in components.items():
        master = component["master"]
        if component["at"] is None:
            continue
        lef = macros.get(master)
        if lef is None:
            fail_exit(f"no LEF for {master} of {name}")
        if lef["class"].startswith("BLOCK"):
            continue
        match = name_form.match(name)
        if match:
            groups[int(match.group(1))].append(name)
            continue
        if name.startswith(prefix):
            failures.append(f"spare {name} does not follow the naming {prefix}GROUP_TYPE_COUNT")
            continue
        if master in settings["physical"]:
            continue
        logic.append((name, center(component)))
        width, height = lef["size"]
        logic_area += width * height
    if not groups:
        fail_exit(f"no spare cells named {prefix}* in {args.def_file}")

    # The mix of each group
    spare_area = 0.0
    spare_leakage = 0.0
    by_type = collections.Counter()
    want = collections.Counter(settings["group"])
    centers = {}
    for index, members in sorted(groups.items()):
        have = collections.Counter(components[name]["master"] for name in members)
        by_type.update(have)
        for master, count in want.items():
            if have[master] < count:
                failures.append(f"group {index} holds {have[master]} {master} of {count}")
        if not any(components[name]["master"] == settings["tie_low"] for name in members):
            failures.append(f"group {index} has no {settings['tie_low']}")
        for name in members:
            master = components[name]["master"]
            width, height = macros[master]["size"]
            spare_area += width * height
            if master not in leakage:
                fail_exit(f"no leakage for {master} in the Liberty files given")
            spare_leakage += leakage[master]
        points = [center(components[name]) for name in members]
        centers[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Distance from every logic cell to the nearest group
    if not logic:
        fail_exit("no logic cells")
    limit = float(settings["distance"])
    grid = collections.defaultdict(list)
    cell = limit
    for index, (x, y) in centers.items():
        grid[(int(x // cell), int(y // cell))].append(index)
    farthest = (0.0, "", None)
    uncovered = 0
    nearest_group = {}
    for name, (x, y) in logic:
        best = (math.inf, None)
        gx, gy = int(x // cell), int(y // cell)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in grid.get((gx + dx, gy + dy), []):
                    cx, cy = centers[index]
                    best = min(best, (math.hypot(cx - x, cy - y), index))
        if best[1] is None:
            best = min((math.hypot(cx - x, cy - y), index) for index, (cx, cy) in centers.items())
        nearest_group[name] = best[1]
        if best[0] > limit:
            uncovered += 1
        if best[0] > farthest[0]:
            farthest = (best[0], name, best[1])
    if uncovered:
        failures.append(f"{uncovered} logic cells lie more than {limit:g} um from a group, "
                        f"the farthest {farthest[1]} at {farthest[0]:.2f} um from group {farthest[2]}")

    # Units of the groups
    # A group belongs to the unit that most named cells nearest to it belong to, or to the level's
    # own module where only cells without a unit (port, repair and clock buffers) lie nearest.
    unit_votes = collections.defaultdict(collections.Counter)
    for name, index in nearest_group.items():
        unit = name.split(".")[0] if "." in name else None
        if unit is not None:
            unit_votes[index][re.sub(r"\d+$", "", unit) if settings.get("merge_copies") else unit] += 1
    group_unit = {index: (unit_votes[index].most_common(1)[0][0] if unit_votes[index] else f"({settings['level']} own cells)")
                  for index in groups}
    by_unit = collections.Counter(group_unit.values())
    for unit in settings["units"]:
        if not any(re.fullmatch(unit.replace("*", ".*"), name) for name in by_unit):
            failures.append(f"no group stands among the cells of {unit}")

    # Inputs of the spares
    floating = 0
    used = 0
    rows = []
    free_by_type = collections.Counter()
    free_by_group = collections.Counter()
    for index, members in sorted(groups.items()):
        member_set = set(members)
        for name in sorted(members):
            component = components[name]
            master = component["master"]
            pins = macros[master]["pins"]
            outputs = [pin for pin, (direction, use) in pins.items() if direction == "OUTPUT"]
            is_used = any((name, pin) in pin_net and len(nets[pin_net[(name, pin)]]) > 1 for pin in outputs) \
                and master not in ties
            used += is_used
            if is_used and functions and name not in functions:
                failures.append(f"spare {name} is used but not in the list of used spares")
            if not is_used and name in functions:
                failures.append(f"spare {name} is listed as used but drives nothing")
            if not is_used and master not in ties:
                free_by_type[master] += 1
                free_by_group[index] += 1
            tie_list = []
            for pin, (direction, use) in sorted(pins.items()):
                if direction != "INPUT" or use in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                if net is None:
                    floating += 1
                    failures.append(f"input {name}/{pin} is not connected")
                    continue
                tie_list.append(f"{pin}={net}")
                drivers = [(inst, p) for inst, p in nets[net]
                           if inst != "PIN" and inst in components
                           and macros[components[inst]["master"]]["pins"].get(p, ("", ""))[0] == "OUTPUT"]
                if pin == "CLK":
                    if not drivers and not any(inst == "PIN" for inst, _ in nets[net]):
                        floating += 1
                        failures.append(f"clock pin {name}/CLK is on net {net}, which nothing drives")
                    continue
                if is_used:
                    continue
                if not any(components[inst]["master"] in ties and inst in member_set for inst, _ in drivers):
                    floating += 1
                    failures.append(f"input {name}/{pin} of an unused spare is on {net}, not on a tie cell of group {index}")
            x, y = component["at"]
            rows.append([name, master, f"{x:.3f}", f"{y:.3f}", component["orient"], index, group_unit[index],
                         "used" if is_used else ("tie" if master in ties else "spare"), " ".join(tie_list),
                         functions.get(name, "")])

    try:
        with open(args.inventory, "w", newline="") as handle:
            handle.write(f"# Spare cells of {settings['level']}, written by scripts/check_spares.py from {args.def_file}\n")
            writer = csv.writer(handle)
            writer.writerow(["instance", "master", "x_um", "y_um", "orient", "group", "unit", "state", "inputs", "function"])
            writer.writerows(rows)
    except OSError as error:
        fail_exit(f"cannot write {args.inventory}: {error}")

    # Report
    cells = sum(len(members) for members in groups.values())
    print(f"Spare cells of {settings['level']} in {args.def_file}")
    print(f"Groups: {len(groups)}, cells: {cells}, used: {used}")
    print("Groups by unit:")
    for unit, count in sorted(by_unit.items()):
        print(f"  {unit:24s} {count:4d}")
    print("Cells by type:")
    for master, count in sorted(by_type.items()):
        print(f"  {master:28s} {count:5d}")
    print(f"Farthest logic cell: {farthest[1]}, {farthest[0]:.2f} um from group {farthest[2]} (limit {limit:g} um)")
    print(f"Area: {spare_area:.2f} um2 of spares and ties, {100 * spare_area / (logic_area + spare_area):.2f}% "
          f"of {logic_area + spare_area:.2f} um2 of standard cells (taps and fill left out)")
    print(f"Leakage: {spare_leakage:.3f} nW at the Liberty files' corner")
    print(f"Floating spare inputs: {floating}")
    print("Free spares by type:")
    for master, count in sorted(free_by_type.items()):
        print(f"  {master:28s} {count:5d}")
    print(f"Groups with free spares: {len(free_by_group)} of {len(groups)}; free spares by group: "
          + " ".join(f"{index}:{count}" for index, count in sorted(free_by_group.items())))
    free_centers = [centers[index] for index in free_by_group]
    far_free = (0.0, "")
    for name, (x, y) in logic:
        nearest = min(math.hypot(cx - x, cy - y) for cx, cy in free_centers) if free_centers else math.inf
        if nearest > far_free[0]:
            far_free = (nearest, name)
    print(f"Farthest logic cell from a group with free spares: {far_free[1]}, {far_free[0]:.2f} um")
    if functions:
        print("Used spares:")
        for name in sorted(functions):
            print(f"  {name:28s} {functions[name]}")
    print(f"Inventory: {args.inventory}, {len(rows)} rows")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"SPARES FAIL ({len(failures)} failed)")
        sys.exit(1)
    print("SPARES PASS")


if __name__ == "__main__":
    main()
