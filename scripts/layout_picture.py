#!/usr/bin/env python3
"""Layout picture"""

import argparse
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a GDS as a PNG picture")
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=2400)
parser.add_argument("--metals", default="19,20,30,40,50,60,70", help="GDS layer numbers to draw, datatype 0")
args = parser.parse_args()

# Load the layout with the kit's layer colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("full-hierarchy-new-cell", "true")
view.load_layout(args.gds, True)
view.max_hier()

# Draw the routing metals alone, since fill and outline layers cover the die
metals = [int(number) for number in args.metals.split(",")]
colors = [0x3060ff, 0xff4040, 0x20b020, 0xc060ff, 0xff9900, 0x00b0c0, 0x808080]
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    visible = props.source_layer in metals and props.source_datatype == 0
    props.visible = visible
    if visible:
        color = colors[metals.index(props.source_layer) % len(colors)]
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 1
    view.set_layer_properties(layers, props)
    layers.next()

# Keep the die's aspect ratio
box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, round(args.width * box.height() / box.width()))
view.resize(args.width, height)
view.zoom_box(box)
view.save_image(args.png, args.width, height)
print(f"Wrote {args.png}: {args.width} x {height} pixels of {box.width():.2f} x {box.height():.2f} um")
