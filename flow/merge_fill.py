"""Merge a fill layout into a chip layout whose top cell has the same name."""
import sys

import klayout.db as db

chip, fill, merged = sys.argv[1:4]

# Flatten the fill and put every shape on the kit's 5 nm drawing grid, because the fill
# places its pattern cells at origins of each open area's own, which lie off that grid.
fill_layout = db.Layout()
fill_layout.read(fill)
grid = int(round(0.005 / fill_layout.dbu))
for top in fill_layout.top_cells():
    top.flatten(True)
    for layer in fill_layout.layer_indexes():
        region = db.Region(top.shapes(layer))
        top.shapes(layer).clear()
        top.shapes(layer).insert(region.snapped(grid, grid))
snapped = merged + ".fill.gds"
fill_layout.write(snapped)

layout = db.Layout()
layout.read(chip)
layout.read(snapped)
layout.write(merged)
print(f"merge_fill: {fill} snapped to {grid} database units and merged into {merged}")
