"""Draw the placed cells from the placement report's box list, with flops colored by unit."""

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]
colors = {
    "macro": 0x808080, "u_ingest": 0xE6194B, "u_sobel": 0xF58231, "u_vote_gen": 0xFFE119,
    "u_xbar": 0x3CB44B, "u_bank": 0x4363D8, "u_peak": 0x911EB4, "u_regs": 0x42D4F4,
    "other": 0xA9A9A9,
}

# Collect the boxes on one layer per unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
die = None
with open(boxes_file) as boxes:
    for line in boxes:
        unit, *values = line.split()
        box = db.Box(*map(int, values))
        if unit == "die":
            die = box
            unit = "outline"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(box)
print(f"read {sum(top.shapes(index).size() for index in layers.values())} boxes")

# Render with one fill color per unit
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for unit, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer + 1}/0@{index + 1}"
    info = layout.get_info(layer)
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    properties.source_cellview = index
    color = colors.get(unit, 0x000000)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if unit != "outline" else 1
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.zoom_box(db.DBox(die.left * layout.dbu, die.bottom * layout.dbu, die.right * layout.dbu, die.top * layout.dbu))
view.max_hier()
view.save_image(image_file, 1600, int(1600 * die.height() / die.width()))
print(f"wrote {image_file}")
