#!/usr/bin/env python3
"""Layout picture"""

import argparse
import fnmatch
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a routed level's units, macros and pins as a PNG picture")
parser.add_argument("def_file", help="final DEF of the level")
parser.add_argument("listing", help="inputs of the GDS merge, which name every LEF")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
parser.add_argument("--changes", help="list of an ECO's changes, whose added cells are drawn as a group of their own")
parser.add_argument("--changes-label", default="cells added by the ECO", help="the legend's name for the added cells")
args = parser.parse_args()

# Pin groups and fixed colours
# A pin takes the first group whose pattern matches its name.
PIN_GROUPS = [
    ("return ports", ["ret*"], 0xb00060),
    ("scheduler", ["sch_*"], 0x002080),
    ("DFI, read clocks and resets", ["dfi*", "rd_clk*", "rd_rst*"], 0x008080),
    ("AHB-Lite and fabric clock", ["ahb_*", "fab_*"], 0x6a3d9a),
    ("scan and test", ["scan_*", "test_mode"], 0x707070),
    ("line, issue and status", ["line_*", "iss_*", "lost_*", "err_*", "queue_empty"], 0xb00060),
    ("timestamp copy", ["ts_gray*"], 0x9a9a00),
    ("core clock and reset", ["core_clk", "core_rst_n"], 0x000000),
]
UNIT_COLORS = [0x2ca02c, 0xff7f0e, 0x1f77b4, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf,
               0x7b4173, 0x637939]
PORT_BUFFER_COLOR = 0x00c0e0
CLOCK_COLOR = 0x000000
OTHER_COLOR = 0xa0a0a0
ECO_COLOR = 0xff00ff
SRAM_COLORS = [0xd8d8d8, 0xf0e0a0]
PARTITION_COLOR = 0xcfe0f4
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# Read the size of every macro in the LEF files
sizes = {}
with open(args.listing) as listing:
    lefs = [line.split(None, 1)[1].strip() for line in listing if line.startswith("lef ")]
for path in lefs:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
macro_blocks = {name for name in sizes if not name.endswith(("_R", "_L", "_SL"))}
print(f"Read the sizes of {len(sizes)} cells from {len(lefs)} LEF files")

# Read the die, components, pins and net connections of the DEF
# Statements end with a semicolon and may span several lines. Net statements are read only up to
# their routing, which is left out of the picture.
design = None
die = None
scale = 1000.0
components = {}
pins = []
nets = []
section = None
statement = []


def unescape(name):
    return name.replace("\\", "")


def take_component(words):
    name, master = unescape(words[1]), words[2]
    if master.startswith(PHYSICAL):
        return
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED") and words[index + 1] == "(":
            x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            components[name] = (master, db.DBox(x / scale, y / scale, x / scale + width, y / scale + height))
            return


def take_pin(words):
    if "POWER" in words or "GROUND" in words:
        return
    name = unescape(words[1])
    layer = words[words.index("LAYER") + 1] if "LAYER" in words else "?"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED") and words[index + 1] == "(":
            pins.append((name, layer, float(words[index + 2]) / scale, float(words[index + 3]) / scale))
            return


with open(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = db.DBox(float(words[2]) / scale, float(words[3]) / scale,
                              float(words[6]) / scale, float(words[7]) / scale)
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "NETS":
            if words[0] == "-":
                statement = []
                reading = True
            if reading:
                cut = words.index("+") if "+" in words else len(words)
                statement += words[:cut]
                if cut < len(words) or words[-1] == ";":
                    reading = False
                    nets.append([unescape(statement[index + 1]) for index, word in enumerate(statement)
                                 if word == "(" and statement[index + 1] != "PIN"])
            continue
        statement += words
        if words[-1] == ";":
            if statement[0] == "-":
                (take_component if section == "COMPONENTS" else take_pin)(statement)
            statement = []
print(f"Read {args.def_file}: {len(components)} placed cells, {len(pins)} signal pins, {len(nets)} nets")

# Name the unit of every cell
# A cell below a unit instance (u_name, or u_nameN for a unit placed N times) takes that unit.
# Clock tree and port buffers form groups of their own. The remaining cells (the gates of a flat
# netlist, repair buffers) take the unit that most of their small nets reach, in rounds. SRAMs
# count for their unit there, partitions for none.
unit_of = {}
for name, (master, box) in components.items():
    head = re.split(r"[./]", name, 1)[0]
    if master in macro_blocks:
        if head.startswith("u_") and head != name:
            unit_of[name] = re.sub(r"\d+$", "", head)
        continue
    if head == name and re.search(r"clk|clock", name):
        unit_of[name] = "clock tree"
    elif re.match(r"(input|output)\d+$", name) or re.search(r"_port\d*$", name):
        unit_of[name] = "port buffers"
    elif head.startswith("u_") and head != name:
        unit_of[name] = "synchronizers" if "_sync" in head else re.sub(r"\d+$", "", head)
    elif re.search(r"_q(\[|$)|\$_", name):
        unit_of[name] = "registers of no unit"
neighbours = defaultdict(list)
for members in nets:
    placed = [member for member in members if member in components]
    if 2 <= len(placed) <= 24:
        for member in placed:
            neighbours[member].extend(other for other in placed if other != member)
unnamed = [name for name, (master, box) in components.items() if master not in macro_blocks and name not in unit_of]
for _ in range(20):
    found = {}
    for name in unnamed:
        votes = Counter(unit_of[other] for other in neighbours[name]
                        if other in unit_of and unit_of[other] not in ("clock tree", "port buffers"))
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit_of.update(found)
    unnamed = [name for name in unnamed if name not in unit_of]
for name in unnamed:
    unit_of[name] = "other"
for name, (master, box) in components.items():
    if master in macro_blocks:
        unit_of.pop(name, None)
print(f"Gave {len(unit_of) - len(unnamed)} cells a group, {len(unnamed)} reach none")

# Take the cells that an ECO added out of their units
ECO_GROUP = args.changes_label
if args.changes:
    with open(args.changes) as changes:
        added = {unescape(line.split()[1]) for line in changes if line.startswith("added ")}
    for name in added & set(unit_of):
        unit_of[name] = ECO_GROUP
    print(f"Drew {len(added & set(unit_of))} of the ECO's {len(added)} added cells as a group")

# Choose the colours
# Units take the palette by size. Macros of the kit are SRAMs, and any other block is a partition.
counts = Counter(unit_of.values())
units = [unit for unit, count in counts.most_common()
         if unit not in ("clock tree", "port buffers", "registers of no unit", "other", ECO_GROUP)]
colors = {unit: UNIT_COLORS[index % len(UNIT_COLORS)] for index, unit in enumerate(units)}
colors.update({"clock tree": CLOCK_COLOR, "port buffers": PORT_BUFFER_COLOR, "registers of no unit": 0x505050,
               "other": OTHER_COLOR, ECO_GROUP: ECO_COLOR})
srams = sorted({master for master, box in components.values() if master in macro_blocks and master.startswith("fakeram")})
partitions = sorted({master for master, box in components.values() if master in macro_blocks and master not in srams})

# Lay out the picture in microns
# The die stands in a margin that holds the pin marks, with the legend below it in two blocks,
# cells and macros in four columns, then pins in two.
pixel = die.width() / (args.width - 120)
margin = 60 * pixel
mark = 14 * pixel
line = 18 * pixel
block_entries = len(units) + len(srams) + len(partitions) + 4
legend_height = ((block_entries + 3) // 4 + (len(PIN_GROUPS) + 1) // 2 + 3) * line
frame = db.DBox(die.left - margin, die.bottom - margin - legend_height, die.right + margin, die.top + margin)
height = round(frame.height() / pixel)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def layer(color, fill=True, frame_color=None):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, color, fill, frame_color if frame_color is not None else color))
    return top.shapes(index)


def text(shapes, string, x, y):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.valign = db.DText.VAlignCenter
    shapes.insert(label)


# Draw the die, partitions and SRAMs
die_shapes = layer(0xffffff, fill=True, frame_color=0x000000)
die_shapes.insert(die)
block_shapes = {}
for master in partitions:
    block_shapes[master] = layer(PARTITION_COLOR, frame_color=0x4070b0)
for index, master in enumerate(srams):
    block_shapes[master] = layer(SRAM_COLORS[index % len(SRAM_COLORS)], frame_color=0x606060)
labels = layer(0xffffff, fill=False)
for name, (master, box) in components.items():
    if master in block_shapes:
        block_shapes[master].insert(box)
        if master in partitions:
            text(labels, name, box.left + 2 * pixel, box.top - 8 * pixel)

# Draw the cells by unit, the largest units first
cell_shapes = {unit: layer(colors[unit]) for unit in ["other"] + units[::-1] + ["registers of no unit", "port buffers", "clock tree", ECO_GROUP]
               if unit in counts}
for name, unit in unit_of.items():
    cell_shapes[unit].insert(components[name][1])

# Mark the pins outside their edge
pin_shapes = [layer(color) for _, _, color in PIN_GROUPS]
pin_summary = defaultdict(lambda: [0, set(), set()])
for name, metal, x, y in pins:
    group = next((index for index, (_, patterns, _) in enumerate(PIN_GROUPS)
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
    if group is None:
        raise RuntimeError(f"pin {name} is in no group")
    half = pixel / 2
    edge = min((die.top - y, "north"), (y - die.bottom, "south"), (x - die.left, "west"), (die.right - x, "east"))[1]
    box = {"north": db.DBox(x - half, die.top, x + half, die.top + mark),
           "south": db.DBox(x - half, die.bottom - mark, x + half, die.bottom),
           "west": db.DBox(die.left - mark, y - half, die.left, y + half),
           "east": db.DBox(die.right, y - half, die.right + mark, y + half)}[edge]
    pin_shapes[group].insert(box)
    summary = pin_summary[group]
    summary[0] += 1
    summary[1].add(edge)
    summary[2].add(metal)

# Write the title and the legend
text(labels, f"{design}, {die.width():.2f} x {die.height():.2f} um, routing left out",
     die.left, die.top + margin - 12 * pixel)
entries = [(colors[unit], f"{unit} ({counts[unit]:,})") for unit in units]
entries += [(PARTITION_COLOR, f"partition {master}") for master in partitions]
entries += [(SRAM_COLORS[index % len(SRAM_COLORS)], f"SRAM {master}") for index, master in enumerate(srams)]
entries += [(colors[group], f"{group} ({counts[group]:,})")
            for group in ("registers of no unit", "port buffers", "clock tree", "other", ECO_GROUP) if group in counts]
pin_entries = []
for index, (group, _, color) in enumerate(PIN_GROUPS):
    if index in pin_summary:
        count, edges, metals = pin_summary[index]
        pin_entries.append((color, f"{group} pins: {'/'.join(sorted(edges))}, {'/'.join(sorted(metals))}, {count:,}"))
top_row = die.bottom - margin - 10 * pixel
for block, columns in ((entries, 4), (pin_entries, 2)):
    column_width = (frame.width() - 20 * pixel) / columns
    rows = (len(block) + columns - 1) // columns
    for index, (color, label) in enumerate(block):
        column, row = index // rows, index % rows
        x = frame.left + 10 * pixel + column * column_width
        y = top_row - row * line
        layer(color, frame_color=0x404040).insert(db.DBox(x, y - 5 * pixel, x + 10 * pixel, y + 5 * pixel))
        text(labels, label, x + 16 * pixel, y)
    top_row -= (rows + 0.5) * line
text(labels, "Cells with no unit in their name take the unit that most of their nets reach.",
     frame.left + 10 * pixel, top_row)

# Draw the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = top.name
for shapes_index, color, fill, frame_color in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{shapes_index + 1}/0"
    props.fill_color = color
    props.frame_color = frame_color
    props.dither_pattern = 0 if fill else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(frame)
view.save_image(args.png, args.width, height)
print(f"Wrote {args.png}: {args.width} x {height} pixels, {len(entries) + len(pin_entries)} legend entries")
