# Fill keep-out around signal wires
import sys
import time

import pya

start = time.time()
distance = float(distance)


def report(message):
    print(f"fill_keepout: {message} [{time.time() - start:.0f} s]", flush=True)


# Read the nets that fill must keep clear of
kept_nets = set()
with open(nets_file) as stream:
    for line in stream:
        if line.strip():
            kept_nets.add(line.split()[0].replace("\\", ""))
if not kept_nets:
    report(f"{nets_file} names no net")
    sys.exit(1)
report(f"{len(kept_nets)} nets from {nets_file}")

# Read the signal routing alone, each shape with its net's name: wires, vias and top-level pins, without cell views
# or supply nets
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_lef_pins = False
config.produce_fills = False
config.produce_labels = False
config.produce_lef_labels = False
config.net_property_name = "net"
routing = pya.Layout()
routing.read(def_file, options)
routing_top = routing.top_cell()
report(f"read the signal routing of {def_file}")

# Read the merged layout
layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
if abs(layout.dbu - routing.dbu) > 1e-9:
    report(f"database units differ: {layout.dbu} in {in_file}, {routing.dbu} in {def_file}")
    sys.exit(1)

# Draw each metal's wires, grown by the keep-out, on its no-fill layer
# The kit's filler and the own fill both stay out of the no-fill layers.
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
grow = int(round(distance / layout.dbu))
found = set()
names = list(metals)
wires = {name: pya.Region() for name in names}
for name in names:
    total = 0
    for index in routing.layer_indexes():
        if routing.get_info(index).name != name:
            continue
        shapes = routing_top.begin_shapes_rec(index)
        while not shapes.at_end():
            total += 1
            net = str(shapes.shape().property("net")).replace("\\", "")
            if net in kept_nets:
                found.add(net)
                wires[name].insert(shapes.shape().polygon.transformed(shapes.trans()))
            shapes.next()
    if total == 0 and name != "Metal1":
        report(f"no signal wire on {name}")
        sys.exit(1)
    wires[name].merge()
    report(f"{name}: {total} wire shapes, {wires[name].count()} kept clear")

# Keep each metal's fill clear of the listed wires on that metal
# A clear band on the metals above and below as well left the density windows over the strips under 25%.
for name in names:
    keepout = wires[name].sized(grow)
    top.shapes(layout.layer(metals[name], 23)).insert(keepout)
    report(f"{name}: keep-out {keepout.area() * layout.dbu ** 2 / 1e6:.3f} mm2")
missing = kept_nets - found
if missing:
    report(f"{len(missing)} listed nets have no wire in {def_file}, such as {sorted(missing)[:3]}")
    sys.exit(1)

layout.write(out_file)
report(f"wrote {out_file}")
