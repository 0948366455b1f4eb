#!/usr/bin/env python3
"""Copy of a GDS with one shape moved"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a copy of a GDS with exactly one shape of a layer moved.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", default="1/22", help="layer/datatype of the shape")
parser.add_argument("--shift", type=float, default=3.0, help="move in x, in um")
arguments = parser.parse_args()

layout = db.Layout(True)
layout.read(arguments.source)
top = layout.top_cells()[0]
number, datatype = (int(field) for field in arguments.layer.split("/"))
layer = layout.find_layer(number, datatype)
if layer is None:
    sys.exit(f"move_shape: {arguments.source} has no layer {arguments.layer}")
shift = db.Trans(db.Vector(round(arguments.shift / layout.dbu), 0))


def first_shape(cell):
    for shape in cell.shapes(layer).each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
        return shape
    return None


def report(cell, shape, where):
    box = shape.dbbox()
    print(f"move_shape: moved the {arguments.layer} shape {box} of {cell.name} by {arguments.shift:g} um in x, {where}")


# move a shape of the top cell when it has one
shape = first_shape(top)
if shape is not None:
    report(top, shape, "in the top cell")
    shape.transform(shift)
else:
    # find a child cell that holds the layer and is placed once, directly in the top cell
    placements = {}
    for instance in top.each_inst():
        placements.setdefault(instance.cell_index, []).append(instance)
    candidates = [layout.cell(index) for index in sorted(placements)
                  if first_shape(layout.cell(index)) is not None and layout.cell(index).parent_cells() == 1]
    if not candidates:
        sys.exit(f"move_shape: no cell placed in the top cell holds {arguments.layer}")
    child = candidates[0]
    instances = placements[child.cell_index()]
    single = [instance for instance in instances if not instance.is_regular_array()] or instances[:1]
    total = sum(instance.size() for instance in instances)

    # split an array into single placements when there is no other
    chosen = single[0]
    if chosen.is_regular_array():
        chosen.explode()

    # move the shape in the cell itself when it is placed once, else in a copy that one placement takes
    if total == 1:
        target = child
        where = "in its only placement"
    else:
        target = layout.cell(layout.add_cell(f"{child.name}_MOVED"))
        target.copy_shapes(child)
        target.copy_instances(child)
        chosen.cell_index = target.cell_index()
        where = f"in a copy {target.name} taken by the placement at {chosen.dcplx_trans.disp} of {total}"
    shape = first_shape(target)
    report(target, shape, where)
    shape.transform(shift)

layout.write(arguments.target)
print(f"move_shape: wrote {arguments.target}")
