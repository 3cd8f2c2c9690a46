#!/usr/bin/env python3
# Layout picture from the GDS

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# Show the routing layers
# Layer numbers are the kit's GDS numbers of Metal2 to TopMetal1.
layers = {
    "Metal2": ((10, 0), "#4060ff"),
    "Metal3": ((30, 0), "#30b030"),
    "Metal4": ((50, 0), "#e0a020"),
    "Metal5": ((67, 0), "#d04040"),
    "TopMetal1": ((126, 0), "#909090"),
}

print(f"layout-picture: reading {gds_file}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, True)
view.max_hier()
view.clear_layers()
for name, ((layer, datatype), color) in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

top = view.cellview(index).layout().top_cell()
box = top.dbbox()
height = int(width * box.height() / box.width())
print(f"layout-picture: writing {image_file}, {width} x {height} pixels")
view.save_image(image_file, width, height)
