"""Merge a fill layout into a chip layout whose top cell has the same name."""
import sys

import klayout.db as db

chip, fill, merged = sys.argv[1:4]
layout = db.Layout()
layout.read(chip)
layout.read(fill)
layout.write(merged)
print(f"merge_fill: {fill} merged into {merged}")
