# Density fill after the kit's filler
import sys
import time

import pya

start = time.time()
threads = int(globals().get("threads", "8"))


def report(message):
    print(f"fill: {message} [{time.time() - start:.0f} s]", flush=True)


# Read the kit-filled layout
layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu
report(f"read {in_file}")


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# Set the deck's rule values (layout rules 5.6, 5.9, 5.17, 5.18, 6.10)
rules = {
    "AFil.a": 5.0, "AFil.a1": 1.0, "AFil.b": 0.42, "AFil.c": 1.1, "AFil.c1": 0.42, "AFil.d": 1.0, "AFil.e": 1.0,
    "AFil.i": 1.5, "AFil.g": 0.35, "AFil.g1": 0.55, "AFil.g2": 0.25, "AFil.g3": 0.65,
    "GFil.a": 5.0, "GFil.b": 0.7, "GFil.c": 0.8, "GFil.d": 1.1, "GFil.e": 1.1, "GFil.f": 1.1, "GFil.g": 0.15,
    "GFil.j": 0.18,
    "MFil.a1": 1.0, "MFil.a2": 5.0, "MFil.b": 0.42, "MFil.c": 0.42, "MFil.d": 1.0, "MFil.h": 0.25, "MFil.k": 0.75,
    "Mn.j": 0.35, "Mn.k": 0.6, "Seal.b": 4.9, "window": 800.0,
}

# Find the chip area like the deck
chip = pya.Region(top.begin_shapes_rec(layer(189, 0)))
if chip.is_empty():
    chip = pya.Region(top.begin_shapes_rec(layer(39, 4)))
if chip.is_empty():
    chip = pya.Region(top.bbox())
chip_box = chip.bbox()
chip_area = chip.area()

# Step the density windows like the deck
window = um(rules["window"])
step = window // 2


def window_starts(low, high):
    count = max(1 + (high - low - window) // step, 1)
    starts = [low + i * step for i in range(count)]
    if high - low > window + (count - 1) * step:
        starts.append(high - window)
    return starts


x_starts = window_starts(chip_box.left, chip_box.right)
y_starts = window_starts(chip_box.bottom, chip_box.top)

# Join the density layers like the deck
density_layers = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], None),
    "GatPoly": ([(5, 0), (5, 22)], None),
    "Metal2": ([(10, 0), (10, 22)], (10, 24)),
    "Metal3": ([(30, 0), (30, 22)], (30, 24)),
    "Metal4": ([(50, 0), (50, 22)], (50, 24)),
    "Metal5": ([(67, 0), (67, 22)], (67, 24)),
}
metal_numbers = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


class TileAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(tile.left, tile.bottom)] = obj


# Measure on half-window tiles
def measure(names):
    tiles = {}
    whole_chip = {}
    offsets_x = sorted({(x - chip_box.left) % step for x in x_starts})
    offsets_y = sorted({(y - chip_box.bottom) % step for y in y_starts})
    for offset_x in offsets_x:
        for offset_y in offsets_y:
            xs = [x for x in x_starts if (x - chip_box.left) % step == offset_x]
            ys = [y for y in y_starts if (y - chip_box.bottom) % step == offset_y]
            frame = pya.Box(min(xs), min(ys), max(xs) + window, max(ys) + window)
            if offset_x == 0 and offset_y == 0:
                frame = chip_box
            processor = pya.TilingProcessor()
            processor.threads = threads
            processor.dbu = dbu
            processor.frame = frame.to_dtype(dbu)
            processor.tile_origin(frame.left * dbu, frame.bottom * dbu)
            processor.tile_size(step * dbu, step * dbu)
            terms = []
            for index, name in enumerate(names):
                specs, slit = density_layers[name]
                parts = []
                for number, datatype in specs:
                    processor.input(f"l{index}_{number}_{datatype}", top.begin_shapes_rec(layer(number, datatype)))
                    parts.append(f"l{index}_{number}_{datatype}")
                term = "(" + " + ".join(parts) + ")"
                if slit:
                    processor.input(f"s{index}", top.begin_shapes_rec(layer(*slit)))
                    term = f"({term} - s{index})"
                terms.append(f"{term}.area(_tile.bbox)")
            receiver = TileAreas()
            processor.output("areas", receiver)
            processor.queue("_output(areas, [" + ", ".join(terms) + "])")
            processor.execute("density")
            tiles.update(receiver.areas)
            if offset_x == 0 and offset_y == 0:
                whole_chip = receiver.areas
    densities = {}
    for index, name in enumerate(names):
        windows = {}
        for x in x_starts:
            for y in y_starts:
                covered = sum(tiles[(x + i * step, y + j * step)][index] for i in (0, 1) for j in (0, 1))
                windows[(x, y)] = covered / (pya.Box(x, y, x + window, y + window) & chip_box).area()
        densities[name] = (sum(areas[index] for areas in whole_chip.values()) / chip_area, windows)
    return densities


def summary(name, density):
    overall, windows = density
    lowest = min(windows, key=windows.get)
    highest = max(windows, key=windows.get)
    return (f"{name} global {100 * overall:.2f}%, windows {100 * windows[lowest]:.2f}% at "
            f"({lowest[0] * dbu:.0f}, {lowest[1] * dbu:.0f}) to {100 * windows[highest]:.2f}%")


# Measure before filling
before = measure(list(density_layers))
for name, density in before.items():
    report("before: " + summary(name, density))

# Find the cell and pad outlines
outlines = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() in outlines or not cell.bbox_per_layer(layer(39, 0)).empty():
        continue
    outline = cell.bbox_per_layer(layer(189, 4))
    if outline.empty() and not cell.bbox_per_layer(layer(9, 0)).empty():
        outline = cell.bbox()
    outlines[cell.cell_index()] = outline

# Keep the Activ and GatPoly fill out of the outlines and clear of the shapes that reach past them
feol_spacing = {
    (1, 0): max(rules["AFil.c1"], rules["GFil.d"]),
    (5, 0): max(rules["AFil.c"], rules["GFil.d"]),
    (6, 0): max(rules["AFil.c"], rules["GFil.d"]),
    (14, 0): rules["GFil.d"],
    (7, 21): rules["GFil.d"],
    (28, 0): rules["GFil.d"],
    (31, 0): max(rules["AFil.d"], rules["GFil.e"]),
    (32, 0): max(rules["AFil.d"], rules["GFil.e"]),
    (26, 0): max(rules["AFil.e"], rules["GFil.f"]),
    (46, 21): rules["AFil.i"],
    (1, 22): max(rules["AFil.b"], rules["GFil.d"]),
    (5, 22): max(rules["AFil.c"], rules["GFil.c"]),
    (1, 23): 0.0,
    (5, 23): 0.0,
}
feol_boxes = {}
for cell_index, outline in outlines.items():
    cell = layout.cell(cell_index)
    boxes = [outline] if not outline.empty() else []
    for (number, datatype), spacing in feol_spacing.items():
        extent = cell.bbox_per_layer(layer(number, datatype))
        if not extent.empty():
            boxes.append(extent.enlarged(um(spacing), um(spacing)))
    feol_boxes[cell_index] = boxes
feol_keep = pya.Region()
for instance in top.each_inst():
    boxes = feol_boxes.get(instance.cell_index)
    if not boxes:
        continue
    for trans in instance.cell_inst.each_cplx_trans():
        for box in boxes:
            feol_keep.insert(box.transformed(trans))
for (number, datatype), spacing in feol_spacing.items():
    feol_keep += pya.Region(top.shapes(layer(number, datatype))).sized(um(spacing))
feol_keep.merge()

# Fill inside the seal ring, kept Seal.b from it
seal_inside = pya.Region(top.begin_shapes_rec(layer(39, 0))).holes()
feol_free = seal_inside.sized(-um(rules["Seal.b"])) - feol_keep
report(f"Activ and GatPoly fill area {feol_free.area() * dbu * dbu / 1e6:.3f} mm2")

# Draw the Activ and GatPoly tile
activ_width = um(4.6)
activ_height = um(4.0)
bar_width = um(1.0)
bar_cap = um(0.3)
feol_cell = layout.create_cell("PIPIT_FILL_ACTIV_GATPOLY")
feol_cell.shapes(layer(1, 22)).insert(pya.Box(0, 0, activ_width, activ_height))
for left in (um(0.8), um(2.8)):
    feol_cell.shapes(layer(5, 22)).insert(pya.Box(left, -bar_cap, left + bar_width, activ_height + bar_cap))

# Step the tiles by the filler spaces
feol_footprint = feol_cell.bbox()
feol_pitch_x = activ_width + um(rules["AFil.b"])
feol_pitch_y = feol_footprint.height() + um(rules["GFil.c"])
top.fill_region(feol_free, feol_cell.cell_index(), feol_footprint, pya.Vector(feol_pitch_x, 0),
                pya.Vector(0, feol_pitch_y), pya.Point(0, 0), None, pya.Vector(0, 0), None, pya.Box())
tiles = sum(instance.size() for instance in top.each_inst() if instance.cell_index == feol_cell.cell_index())
report(f"placed {tiles} Activ and GatPoly tiles")

# Refill the metals in the windows under a point above their coverage limit, largest tiles first
# The kit's tiles leave gaps too narrow for more fill, so its fill inside those windows is taken out first.
target = rules["MFil.h"] + 0.01
spacing = um(max(rules["MFil.b"], rules["MFil.c"]))
shapes = [(4.8, 4.8), (4.8, 2.4), (2.4, 4.8), (2.4, 2.4), (4.8, 1.0), (1.0, 4.8), (1.0, 1.0)]
for name, number in metal_numbers.items():
    low = [pya.Box(x, y, x + window, y + window) for (x, y), density in before[name][1].items() if density < target]
    if not low:
        report(f"{name}: every window is at {100 * target:.1f}% or more")
        continue

    # Take out kit tiles in low windows
    kit_cells = set()
    for cell in layout.each_cell():
        used = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if used == [layer(number, 22)] and cell.child_cells() == 0:
            kit_cells.add(cell.cell_index())
    kept = []
    removed = 0
    for instance in top.each_inst():
        if instance.cell_index not in kit_cells or not any(instance.bbox().overlaps(box) for box in low):
            kept.append((instance.cell_inst, instance.prop_id))
            continue
        cell_box = instance.cell.bbox()
        for trans in instance.cell_inst.each_trans():
            if any(cell_box.transformed(trans).inside(box) for box in low):
                removed += 1
            else:
                kept.append((pya.CellInstArray(instance.cell_index, trans), instance.prop_id))
    top.clear_insts()
    for cell_inst, prop_id in kept:
        top.insert(cell_inst, prop_id)

    # Limit the fill zone
    zone = pya.Region()
    for box in low:
        zone.insert(box)
    zone &= seal_inside
    users = {cell_index for cell_index, outline in outlines.items() if not outline.empty() and (
        not layout.cell(cell_index).bbox_per_layer(layer(number, 0)).empty()
        or not layout.cell(cell_index).bbox_per_layer(layer(number, 2)).empty())}
    for instance in top.each_inst():
        if instance.cell_index not in users:
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            zone -= pya.Region(outlines[instance.cell_index].transformed(trans))

    # Clear existing shapes and exclusions
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.frame = zone.bbox().to_dtype(dbu)
    processor.tile_size(100, 100)
    processor.tile_border(2, 2)
    processor.input("zone", zone)
    for label, datatype in (("drawing", 0), ("pin", 2), ("mask", 20), ("filler", 22), ("resistor", 29),
                            ("nofill", 23), ("slit", 24)):
        processor.input(label, top.begin_shapes_rec(layer(number, datatype)))
    processor.input("nometfiller", top.begin_shapes_rec(layer(160, 0)))
    processor.input("trans", top.begin_shapes_rec(layer(26, 0)))
    free = pya.Region()
    processor.output("free", free)
    processor.var("spacing", spacing)
    processor.var("trans_spacing", um(rules["MFil.d"]))
    processor.queue("_output(free, (zone - (drawing + pin + mask + filler + resistor).sized(spacing) - nofill - slit"
                    " - nometfiller - trans.sized(trans_spacing)) & _tile)")
    processor.execute(f"{name} fill area")
    free.merge()
    report(f"{name}: {len(low)} windows under {100 * target:.1f}%, took out {removed} of the kit's tiles, "
           f"fill area {free.area() * dbu * dbu / 1e6:.3f} mm2")

    # Place tiles, largest first, and the smallest on further grids offset by a half and a quarter pitch
    # The further grids take the gaps that the first leaves beside kept-out wires. All stay on the 5 nm grid. The
    # quarter-pitch grids raised Metal2's worst window from 24.85% to 25.02% on layout r27.
    placed = 0
    for width, height in shapes:
        cell = layout.create_cell(f"PIPIT_FILL_{name.upper()}_{width:.1f}X{height:.1f}".replace(".", "P"))
        box = pya.Box(0, 0, um(width), um(height))
        cell.shapes(layer(number, 22)).insert(box)
        pitch_x = box.width() + spacing
        pitch_y = box.height() + spacing
        grid = um(0.005)
        origins = [pya.Point(0, 0)]
        if max(width, height) < 2.0:
            for step_x, step_y in ((2, 2), (4, 4), (4 / 3, 4 / 3), (2, 0), (0, 2)):
                offset_x = int(pitch_x / step_x) // grid * grid if step_x else 0
                offset_y = int(pitch_y / step_y) // grid * grid if step_y else 0
                origins.append(pya.Point(offset_x, offset_y))
        for origin in origins:
            remaining = pya.Region()
            top.fill_region(free, cell.cell_index(), box, pya.Vector(pitch_x, 0), pya.Vector(0, pitch_y), origin,
                            remaining, pya.Vector(spacing, spacing), None, pya.Box())
            free = remaining
        placed += sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    report(f"{name}: placed {placed} tiles")

# Measure after filling
after = measure(list(density_layers))
for name, density in after.items():
    report("after: " + summary(name, density))

# Check the density limits
limits = {
    "Activ": (rules["AFil.g"], rules["AFil.g1"], rules["AFil.g2"], rules["AFil.g3"]),
    "GatPoly": (rules["GFil.g"], 1.0, 0.0, 1.0),
}
for name in metal_numbers:
    limits[name] = (rules["Mn.j"], rules["Mn.k"], rules["MFil.h"], rules["MFil.k"])
faults = []
for name, (global_low, global_high, window_low, window_high) in limits.items():
    overall, windows = after[name]
    if not global_low <= overall <= global_high:
        faults.append(f"{name} global {100 * overall:.2f}% outside {100 * global_low:.0f}% to {100 * global_high:.0f}%")
    for (x, y), density in sorted(windows.items()):
        if not window_low <= density <= window_high:
            faults.append(f"{name} window at ({x * dbu:.0f}, {y * dbu:.0f}) {100 * density:.2f}% outside "
                          f"{100 * window_low:.0f}% to {100 * window_high:.0f}%")
for fault in faults:
    report(fault)
if faults:
    report(f"{len(faults)} densities outside their limits, {out_file} not written")
    sys.exit(1)

layout.write(out_file)
report(f"wrote {out_file}")
