# GDS merge

import pya

# Read the list of inputs
# The finish stage writes one line for the layer technology file ("tech PATH"), one for each
# LEF ("lef PATH") and each cell layout ("gds PATH"), in the order that they are read, and one
# for each macro that has no layout and stays empty ("empty NAME"). Errors are raised as
# RuntimeError, since the layout tool ends a script that raises SystemExit with status 0.
tech_file = None
lef_files = []
gds_files = []
empty_allowed = set()
with open(inputs) as listing:
    for line in listing:
        if not line.strip():
            continue
        kind, path = line.split(None, 1)
        path = path.strip()
        if kind == "tech":
            tech_file = path
        elif kind == "lef":
            lef_files.append(path)
        elif kind == "gds":
            gds_files.append(path)
        elif kind == "empty":
            empty_allowed.add(path)
        else:
            raise RuntimeError(f"unknown line in {inputs}: {line.strip()}")
if tech_file is None or not lef_files or not gds_files:
    raise RuntimeError(f"{inputs} must name the technology file, the LEF files and the cell layouts")

# Read the routed DEF with the kit's layer map
# The LEF files are named by full path, because the technology file's own LEF paths count from
# the folder of the DEF, and a DEF read with them from elsewhere loses its vias with a warning only.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"Read {def_file}: top cell {top.name}, {layout.cells()} cells")

# Draw the port shapes on their metal
# The reader puts a DEF pin on the pin datatype alone, but the pin is metal that the router built
# against, and the wires of the level above end on it.
config = options.lefdef_config
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != config.pins_datatype or top.shapes(index).is_empty():
        continue
    metal = layout.layer(info.layer, config.routing_datatype)
    top.shapes(metal).insert(top.shapes(index))
    copied += top.shapes(index).size()
print(f"Drew {copied} port shapes on their metal layers")

# Replace each cell's LEF view with its layout
placed = {layout.cell(index).name for index in top.called_cells()}
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, cell_options)
    print(f"Read cell layouts from {path}")

# Drop the library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Check that every placed cell has a layout
# A via cell from the DEF holds its own shapes, and any other cell without shapes kept only its
# LEF view, which no cell layout replaced. Macros listed as empty are left so.
empty = sorted(name for name in placed if layout.cell(name).is_empty() and name not in empty_allowed)
if empty:
    raise RuntimeError(f"{len(empty)} placed cells have no layout: {' '.join(empty[:10])}")
for name in sorted(empty_allowed & placed):
    print(f"Left {name} empty, as it has no layout")

layout.write(gds_file)
print(f"Wrote {gds_file}: {len(placed)} cells under {top.name}")
