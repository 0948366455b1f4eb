#!/usr/bin/env python3
"""Small layouts for the mask list"""

import os
import sys

import klayout.db as db

MICRON = 1000


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.Box(left * MICRON, bottom * MICRON, right * MICRON, top * MICRON))


def build(metal_change=False, base_move=False):
    layout = db.Layout()
    layout.dbu = 1 / MICRON
    top = layout.create_cell("mask_case")

    # draw an inverter-like cell
    gate = layout.create_cell("gate")
    box(gate, layout, (31, 0), 0, 2, 4, 4)
    box(gate, layout, (1, 0), 0.5, 0.5, 3.5, 1.5)
    box(gate, layout, (1, 0), 0.5, 2.5, 3.5, 3.5)
    box(gate, layout, (5, 0), 1.8, 0, 2.2, 4)
    box(gate, layout, (6, 0), 0.8, 0.8, 1.0, 1.0)
    box(gate, layout, (8, 0), 0.7, 0.7, 1.1, 3.3)
    gate.shapes(layout.layer(8, 25)).insert(db.Text("A", db.Trans(db.Vector(900, 2000))))

    # draw a fill cell with Activ, GatPoly and Metal1 fill
    fill = layout.create_cell("fill")
    box(fill, layout, (1, 22), 0, 0, 1, 1)
    box(fill, layout, (5, 22), 0.2, 1.5, 0.8, 2.0)
    box(fill, layout, (8, 22), 0, 2.5, 1, 3.5)

    # place the cells
    for column in range(3):
        top.insert(db.CellInstArray(gate.cell_index(), db.Trans(db.Vector(column * 5 * MICRON, 0))))
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans(db.Vector(0, 10 * MICRON)),
                                db.Vector(3 * MICRON, 0), db.Vector(0, 5 * MICRON), 4, 2))

    # route two wires on Metal2 and a via
    box(top, layout, (10, 0), 0.7, 5, 11, 5.4)
    box(top, layout, (19, 0), 0.8, 5.1, 1.0, 5.3)
    box(top, layout, (8, 0), 0.7, 3, 1.1, 5.4)
    if metal_change:
        box(top, layout, (10, 0), 11, 5, 13, 5.4)
        box(top, layout, (19, 0), 10.8, 5.1, 11.0, 5.3)
    else:
        box(top, layout, (10, 0), 0.7, 6, 13, 6.4)

    # draw a substrate tap in the top cell
    if base_move:
        box(top, layout, (1, 0), 16, 1, 17, 2)
    else:
        box(top, layout, (1, 0), 16, 4, 17, 5)
    box(top, layout, (189, 4), 0, 0, 20, 20)
    return layout


folder = sys.argv[1] if len(sys.argv) > 1 else "build/metal/mask-cases"
os.makedirs(folder, exist_ok=True)
cases = {
    "base.gds": build(),
    "metal.gds": build(metal_change=True),
    "moved.gds": build(base_move=True),
    "empty.gds": None,
}
for name, layout in cases.items():
    if layout is None:
        layout = db.Layout()
        layout.create_cell("mask_case")
    layout.write(os.path.join(folder, name))
    print(f"make_gds: wrote {os.path.join(folder, name)}")
