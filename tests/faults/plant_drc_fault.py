# ==============================================================================
# plant_drc_fault.py : a copy of a GDS with one M3 wire 10 nm wide, which the
# whole-die DRC summary must report as a finding
# ==============================================================================

# Run by KLayout: klayout -b -r plant_drc_fault.py -rd source=IN.gds -rd target=OUT.gds
# The wire is drawn in the top cell, 10 nm wide and 200 nm long, against the
# deck's M3.W.1 minimum of 18 nm, at the centre of the top cell's box.

import klayout.db as db

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = top.bbox()
layer = layout.layer(30, 0)
x = (box.left + box.right) // 2
y = (box.bottom + box.top) // 2
width = int(round(0.010 / layout.dbu))
length = int(round(0.200 / layout.dbu))
top.shapes(layer).insert(db.Box(x, y, x + length, y + width))
layout.write(target)
print(f"planted: M3 wire {width * layout.dbu * 1000:.0f} nm wide at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) in {top.name}")
