"""Copy an ECO's GDS with one more box on M6 (60/0) in the top cell."""
import sys

import klayout.db as db

source, output = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = db.DBox(0.5, 0.5, 1.5, 0.532)
top.shapes(layout.layer(60, 0)).insert(box)
layout.write(output)
print(f"one box on 60/0 at {box} in {top.name}")
