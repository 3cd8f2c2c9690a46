"""Stream the final DEF to GDS with KLayout"""

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macro = "RM_IHPSG13_2P_256x32_c2_bm_bist"
design_top = "bragg_locator"
def_file, gds_file = sys.argv[1], sys.argv[2]

# Read the DEF with the kit's layer map and LEFs
# Every path is given in full, because the technology file counts its own paths from the DEF's
# folder and drops vias with a warning only when they are not found there.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "lef", macro + ".lef"),
]
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design_top)
print(f"Read {def_file}: {top.child_cells()} cells under {top.name}")

# Drop the LEF abstracts, so that only the cell and macro layouts remain
# Via cells and the DEF's own fill stay as they were drawn.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# Merge the cell and macro layouts
for gds in [os.path.join(platform, "gds", "sg13g2_stdcell.gds"), os.path.join(sram, "gds", macro + ".gds")]:
    layout.read(gds)
    print(f"Merged {gds}")

# Keep only the design's tree
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design_top).copy_tree(top)

# Check that every cell has a layout
# A few of the macro's bit-cell corner and edge cells are empty in the kit's own GDS.
empty = sorted(cell.name for cell in streamed.each_cell()
               if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_2P_BITKIT"))
if empty:
    print(f"{len(empty)} cells without layout: " + " ".join(empty[:20]))
    sys.exit(1)
orphans = sorted(cell.name for cell in streamed.each_cell()
                 if cell.name != design_top and cell.parent_cells() == 0)
if orphans:
    print(f"{len(orphans)} cells outside {design_top}: " + " ".join(orphans[:20]))
    sys.exit(1)

streamed.write(gds_file)
print(f"Wrote {gds_file} with {streamed.cells()} cells")
