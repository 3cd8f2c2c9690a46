"""Stream the final DEF to GDS with KLayout, merging the cell and macro layouts."""

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macro = "RM_IHPSG13_2P_256x32_c2_bm_bist"
def_file, gds_file = sys.argv[1], sys.argv[2]

# Read the DEF with the kit's layer map and LEFs
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "lef", macro + ".lef"),
]
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}")

# Replace the LEF abstracts by the cell and macro layouts
for gds in [os.path.join(platform, "gds", "sg13g2_stdcell.gds"), os.path.join(sram, "gds", macro + ".gds")]:
    layout.read(gds)
    print(f"merged {gds}")

# Check that every instantiated cell has a layout
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
missing = [name for name in empty if not name.startswith("RM_IHPSG13_2P_BITKIT")]
if missing:
    print("cells without layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

layout.write(gds_file)
print(f"wrote {gds_file}")
