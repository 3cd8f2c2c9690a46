"""TopMetal2 shape check"""

import sys

import klayout.db as db

# TopMetal2 and the via below it, every datatype
TOP_METAL2 = 134
TOP_VIA2 = 133

gds_file = sys.argv[1]
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
print(f"Checking {gds_file}, top cell {top.name}")

# Count the shapes on each layer through the whole hierarchy
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in (TOP_METAL2, TOP_VIA2):
        continue
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        if count < 5:
            box = shapes.shape().bbox().transformed(shapes.trans())
            print(f"  {info}: {box.to_dtype(layout.dbu)} in {layout.cell(shapes.cell_index()).name}")
        count += 1
        shapes.next()
    print(f"{info}: {count} shapes")
    found += count

if found:
    print(f"FAIL: {found} shapes on TopMetal2 or TopVia2")
    sys.exit(1)
print("PASS: nothing on TopMetal2 or TopVia2")
