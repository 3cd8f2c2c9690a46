# TopMetal2 shape in a layout

import os
import sys

import klayout.db as db

TOP_METAL2 = db.LayerInfo(134, 0)

gds_file = sys.argv[1]
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
print(f"draw-topmetal2: read {gds_file}, top cell {top.name}", flush=True)

# Draw a 10 um square near the lower left corner of the layout
die = top.dbbox()
square = db.DBox(die.left + 20.0, die.bottom + 20.0, die.left + 30.0, die.bottom + 30.0)
top.shapes(layout.layer(TOP_METAL2)).insert(square)
print(f"draw-topmetal2: drew {square} on {TOP_METAL2}", flush=True)

# Replace the layout
temporary = gds_file + ".drawn.gds"
layout.write(temporary)
os.replace(temporary, gds_file)
print(f"draw-topmetal2: wrote {gds_file}", flush=True)
