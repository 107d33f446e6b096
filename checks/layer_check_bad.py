import argparse

import klayout.db as db

# a copy of the layout with one M8 rectangle (layer 80 in the kit's map) over its middle
parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.top_cells()[0]
box = top.bbox()
center = box.center()
size = int(1.0 / layout.dbu)
top.shapes(layout.layer(80, 0)).insert(db.Box(center.x, center.y, center.x + size, center.y + size))
layout.write(args.output)
