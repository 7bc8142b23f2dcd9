import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draws the placed instances of the block, coloured by unit, as a small PNG.")
parser.add_argument("boxes", help="file written by scripts/instance_boxes.tcl")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

# units in data-flow order, with their colours
colours = {
    "sram": "#9a9a9a",
    "u_sample_input": "#1f77b4",
    "u_capture": "#17becf",
    "u_om_estimator": "#2ca02c",
    "u_descriptor_queue": "#bcbd22",
    "u_buffer_control": "#8c564b",
    "u_cordic_vector": "#e377c2",
    "u_estimate_table": "#d62728",
    "u_replay_control": "#ff7f0e",
    "g_lane": "#9467bd",
    "u_vv_estimator": "#7f7f00",
    "u_derotator": "#aec7e8",
    "u_symbol_output": "#ff9896",
    "u_apb_regs": "#98df8a",
    "u_fwd_passthrough": "#000000",
    "other": "#c5b0d5",
}

layout = db.Layout()
top = layout.create_cell("azurite_bdm")
layers = {}
die = None
with open(arguments.boxes) as boxes:
    for line in boxes:
        fields = line.split("\t")
        if fields[0] == "die":
            die = db.Box(*(int(value) for value in fields[1:5]))
            layout.dbu = 1.0 / int(fields[5])
            continue
        unit = fields[0] if fields[0] in colours else "other"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(db.Box(*(int(value) for value in fields[1:5])))

outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)

# the die first, so that the units are drawn over it
frame = lay.LayerPropertiesNode()
frame.source_layer_index = outline
frame.frame_color = 0x000000
frame.fill_color = 0xffffff
frame.dither_pattern = 0
view.insert_layer(view.end_layers(), frame)
for unit, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{unit} {layer + 1}/0@1"
    properties.source_layer_index = layer
    properties.fill_color = int(colours[unit][1:], 16)
    properties.frame_color = int(colours[unit][1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

height = int(arguments.width * die.height() / die.width())
view.save_image(arguments.picture, arguments.width, height)
print(f"wrote {arguments.picture}")
