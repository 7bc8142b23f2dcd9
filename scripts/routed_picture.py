import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draws the routing layers of the final GDS as a small PNG.")
parser.add_argument("gds", help="final GDS of the block")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

# routing layers of sky130 (drawing datatype) with their colours, lowest first
layers = [
    ("met1", 68, 20, "#4f81bd"),
    ("met2", 69, 20, "#c0504d"),
    ("met3", 70, 20, "#9bbb59"),
    ("met4", 71, 20, "#8064a2"),
    ("met5", 72, 20, "#f2b33d"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(arguments.gds, False)
view.max_hier()
view.clear_layers()
for name, layer, datatype, colour in layers:
    properties = lay.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = 0xff000000 | int(colour[1:], 16)
    properties.frame_color = 0xff000000 | int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.transparent = True
    lay.LayoutView.insert_layer(view, view.end_layers(), properties)
view.zoom_fit()

box = view.active_cellview().layout().top_cell().dbbox()
height = round(arguments.width * box.height() / box.width())
view.save_image_with_options(arguments.picture, arguments.width, height, 0, 0, 0, db.DBox(), False)
print(f"wrote {arguments.picture}, {arguments.width} x {height}")
