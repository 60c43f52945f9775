import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("layer", help="layer/datatype")
parser.add_argument("--covered", action="store_true", help="inside a shape that a placed cell already has there")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()
number, datatype = map(int, args.layer.split("/"))
layer = layout.layer(number, datatype)
flat = db.Region(top.begin_shapes_rec(layer))

# a free square micron near the die's lower left corner, or the footprint of the first placed cell with
# shapes on the layer, which leaves the flat layer as it was
if args.covered:
    box = next(instance.bbox_per_layer(layer) for instance in top.each_inst()
               if not instance.bbox_per_layer(layer).empty())
else:
    corner = top.bbox().p1
    box = db.Box(corner.x + 2000, corner.y + 2000, corner.x + 3000, corner.y + 3000)
    if not (flat & db.Region(box)).is_empty():
        sys.exit(f"{args.layer} is not free at {box}")
top.shapes(layer).insert(box)
layout.write(args.target)
print(f"{args.target}: {args.layer} box {box} added")
