#!/usr/bin/env python3
# Layout picture with the cells coloured by unit
import argparse
import fnmatch
import re
import sys
from collections import Counter

import layout_data
import layout_draw
from layout_data import LayoutError

UNITS = (
    ("lane 0", ("u_core.u_lane0.",), 0x2b6cc4),
    ("lane 1", ("u_core.u_lane1.",), 0xf08a24),
    ("input", ("u_core.u_input.",), 0x2ca02c),
    ("output", ("u_core.u_output.", "u_event_clk_buffer."), 0xd62728),
    ("regs, SPI", ("u_core.u_regs.", "u_core.u_spi."), 0x9467bd),
    ("BIST", ("u_core.u_bist.",), 0x8c564b),
    ("clock ctrl", ("u_core.u_clocks.",), 0xe377c2),
)
CLOCK_COLOR = 0x303030
MARK_COLOR = 0x00e0e0
SPARE_COLOR = 0xb0b0b0
LARGEST_NET = 40
TRUNK = re.compile(r"^clock_(trunk|output_trunk|link_trunk)_(\d+)$")


def unit_of_name(name):
    for label, prefixes, _ in UNITS:
        if name.startswith(prefixes):
            return label
    return None


def assign_units(instances, masters, nets):
    """Units from instance paths, then for the flattened gates by the units of the cells they connect."""
    units = {}
    for name, inst in instances.items():
        if masters[inst["master"]]["class"][0] == "CORE":
            unit = unit_of_name(name)
            if unit:
                units[name] = unit
    neighbours = {}
    for net in nets.values():
        if net["use"] != "SIGNAL" or len(net["connections"]) > LARGEST_NET:
            continue
        members = [inst for inst, _ in net["connections"] if inst in instances]
        for inst in members:
            neighbours.setdefault(inst, []).extend(other for other in members if other != inst)
    for _ in range(8):
        labelled = {}
        for name, others in neighbours.items():
            if name in units:
                continue
            votes = Counter(units[other] for other in others if other in units)
            if votes:
                labelled[name] = votes.most_common(1)[0][0]
        if not labelled:
            break
        units.update(labelled)
    return units


# Wires dim, supply grid bright, by LEF layer name
WIRE_COLORS = {"Metal1": 0x5b8bd0, "Metal2": 0x48b050, "Metal3": 0xd05858, "Metal4": 0xa070e0, "Metal5": 0x40c0c0,
               "TopMetal1": 0xc07000, "TopMetal2": 0xc0b000}
# Supply layers: colour and fill pattern; the top straps are hatched so that the wires below show through
GRID_STYLES = {"Metal1": (0xb0b0b0, 0), "Metal5": (0xffffff, 0), "TopMetal1": (0xff8c1a, 5),
               "TopMetal2": (0xffe24a, 9)}


def routed(arguments):
    """The routed layout: signal wires dim, the supply grid bright, cells and macros as outlines."""
    import klayout.db as db
    import klayout.lay as lay
    layout_data.require([arguments.def_file, *arguments.lef])
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.produce_routing = True
    config.routing_suffix = ""
    config.routing_datatype = 0
    config.produce_special_routing = True
    config.special_routing_suffix = ".SPNET"
    config.special_routing_datatype = 1
    config.produce_via_geometry = True
    config.via_geometry_suffix = ".VIA"
    config.via_geometry_datatype = 3
    for switch in ("produce_pins", "produce_lef_pins", "produce_obstructions", "produce_blockages", "produce_labels",
                   "produce_lef_labels", "produce_fills"):
        setattr(config, switch, False)
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    print(f"layout_picture: read {arguments.def_file}, {layout.cells()} cells", flush=True)

    # Keep the outlines of the macros and pads alone, and flatten, so that no cell frame is drawn
    top = layout.top_cell()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and re.match(r"sg13g2_(?!IOPad|Corner|Filler\d)", cell.name):
            cell.clear()
    top.flatten(True)

    view = lay.LayoutView()
    for key, value in (("background-color", "#000000"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-visible", "false"), ("cell-box-visible", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # Stack the layers: outlines, wires bottom metal first, then the grid on top
    ordered = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name.split(".")[0]
        if info.name == "OUTLINE":
            ordered.append((0, 0, info, 0x707070, 1))
        elif name in WIRE_COLORS and info.name == name:
            ordered.append((1, list(WIRE_COLORS).index(name), info, WIRE_COLORS[name], 0))
        elif name in GRID_STYLES and info.name.endswith(".SPNET"):
            ordered.append((2, list(WIRE_COLORS).index(name), info, *GRID_STYLES[name]))
    if not any(rank == 2 for rank, *_ in ordered):
        raise LayoutError(f"{arguments.def_file} has no special wiring to draw")
    for _, _, info, color, pattern in sorted(ordered, key=lambda item: item[:2]):
        props = lay.LayerPropertiesNode()
        props.source = f"{info.name}@1" if info.layer < 0 else f"{info.layer}/{info.datatype}@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)

    # Frame the wiring alone, since the pads are drawn as empty abstracts
    if arguments.window:
        window = tuple(arguments.window)
    else:
        bounds = db.DBox()
        for _, _, box in layout_data.read_stripes(arguments.def_file, layout_data.read_def_header(arguments.def_file)["dbu"]):
            bounds += db.DBox(*box)
        bounds = bounds.enlarged(20, 20)
        window = (bounds.left, bounds.bottom, bounds.right, bounds.top)
    view.zoom_box(db.DBox(*window))
    height = round(arguments.pixels * (window[3] - window[1]) / (window[2] - window[0]))
    view.save_image(arguments.out, arguments.pixels, height)
    print(f"layout_picture: wrote {arguments.out}, {arguments.pixels} x {height} px of "
          f"({window[0]:.0f}, {window[1]:.0f}) to ({window[2]:.0f}, {window[3]:.0f}) um, {len(ordered)} layers shown")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Layout picture with the cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=960)
    parser.add_argument("--routed", action="store_true", help="draw the wires and the supply grid")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="um, the part to draw")
    parser.add_argument("--mark", nargs="+", default=[], help="instance name patterns to mark on the cell picture")
    parser.add_argument("--mark-size", type=float, default=12.0, help="um, the smallest mark")
    parser.add_argument("--mark-label", default="marked", help="legend entry of the marks")
    arguments = parser.parse_args()
    if arguments.routed:
        return routed(arguments)
    layout_data.require([arguments.def_file, *arguments.lef])

    # Read the layout
    print(f"layout_picture: reading {arguments.def_file}", flush=True)
    masters = layout_data.read_lefs(arguments.lef)
    header = layout_data.read_def_header(arguments.def_file)
    dbu = header["dbu"]
    instances = layout_data.read_components(arguments.def_file, masters, dbu)
    nets = layout_data.read_nets(arguments.def_file)
    stripes = layout_data.read_stripes(arguments.def_file, dbu)
    if not stripes:
        raise LayoutError(f"{arguments.def_file} has no VDD or VSS stripes")

    # Find the clock network's drivers
    clock_cells = set()
    for net in nets.values():
        if net["use"] != "CLOCK":
            continue
        for inst, pin in net["connections"]:
            if inst in instances and masters[instances[inst]["master"]]["pins"].get(pin, ("",))[0] == "OUTPUT":
                clock_cells.add(inst)
    units = assign_units(instances, masters, nets)

    # Lay out the layers, bottom first
    canvas = layout_draw.Canvas()
    die_layer = canvas.layer(0xf7f7f7, frame=0x808080)
    pad_fill = canvas.layer(0xd0d0d0)
    macro_layer = canvas.layer(0xc8c8c8, frame=0x707070)
    strap_layer = canvas.layer(0xe6eaee)
    unit_layers = {label: canvas.layer(color) for label, _, color in UNITS}
    spare_layer = canvas.layer(SPARE_COLOR)
    clock_layer = canvas.layer(CLOCK_COLOR)
    pad_layer = canvas.layer(0x505050)
    bond_layer = canvas.layer(0x8a8a8a)
    trunk_layer = canvas.layer(0x000000)
    ink = canvas.layer(0x202020)

    die = header["die"]
    canvas.box(die_layer, die)
    counts = Counter()
    for name, inst in instances.items():
        master = masters[inst["master"]]
        kind = master["class"][0]
        if kind == "BLOCK":
            canvas.box(macro_layer, inst["box"])
        elif kind == "COVER":
            canvas.box(bond_layer, inst["box"])
        elif kind == "PAD" and inst["master"].startswith("sg13g2_IOPad"):
            canvas.box(pad_layer, inst["box"])
        elif kind == "PAD":
            canvas.box(pad_fill, inst["box"])
        elif kind == "CORE":
            if inst["master"].startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
                continue
            if name in clock_cells:
                layer = clock_layer
                counts["clock tree"] += 1
            elif name in units:
                layer = unit_layers[units[name]]
                counts[units[name]] += 1
            else:
                layer = spare_layer
                counts["unassigned"] += 1
            canvas.box(layer, inst["box"])
        else:
            raise LayoutError(f"{name} is a {inst['master']} of class {' '.join(master['class'])}, not drawn")
    for net, layer, box in stripes:
        if layer in ("TopMetal1", "TopMetal2"):
            canvas.box(strap_layer, box)

    # Mark the named cells on top, each as a square of at least the given size, so that they show at any scale
    if arguments.mark:
        mark_layer = canvas.layer(MARK_COLOR, frame=0x000000)
        marked = [name for name in instances if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern)
                                                    for pattern in arguments.mark)]
        if not marked:
            raise LayoutError(f"no instance matches {' '.join(arguments.mark)}")
        for name in marked:
            x0, y0, x1, y1 = instances[name]["box"]
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            half = max(arguments.mark_size, x1 - x0, y1 - y0) / 2
            canvas.box(mark_layer, (x - half, y - half, x + half, y + half))
        counts["marked"] = len(marked)
    print("layout_picture: cells by unit: " + ", ".join(f"{label} {count}" for label, count in counts.most_common()),
          flush=True)

    # Draw the clock trunks from the pads' buffers to the hub and the storage gates
    centre = {name: ((inst["box"][0] + inst["box"][2]) / 2, (inst["box"][1] + inst["box"][3]) / 2)
              for name, inst in instances.items()}
    chains = {}
    for name in instances:
        match = TRUNK.match(name)
        if match:
            chains.setdefault(match.group(1), []).append((int(match.group(2)), name))
    if "trunk" not in chains:
        raise LayoutError("the layout has no clock_trunk_* buffers")
    # Each trunk starts at its source: the clk_core pad, the first buffer of that trunk, or the link multiplexer
    starts = {"trunk": "u_pad_clk_core", "output_trunk": "clock_trunk_0", "link_trunk": "u_core.u_clocks.u_mux_link.u_cell"}
    ends = {"trunk": "clock_hub", "link_trunk": "clock_link_east"}
    width = 16.0
    for kind, chain in chains.items():
        points = [centre[name] for _, name in sorted(chain)]
        if starts.get(kind) in centre:
            points.insert(0, centre[starts[kind]])
        if ends.get(kind) in centre:
            points.append(centre[ends[kind]])
        canvas.path(trunk_layer, points, width)
    for name in ("clock_hub", "clock_core_root", "clock_link_west", "clock_link_east", "clock_event_trunk"):
        if name in centre:
            x, y = centre[name]
            canvas.box(trunk_layer, (x - 20, y - 20, x + 20, y + 20))

    # Write the legend below the die
    size = 115
    legend = [(label, color) for label, _, color in UNITS] + [("clock tree", CLOCK_COLOR), ("trunk", 0x000000)]
    if arguments.mark:
        legend.append((arguments.mark_label, MARK_COLOR))
    for number, (label, color) in enumerate(legend):
        x = die[0] + 20 + (number % 3) * (die[2] - die[0]) / 3
        y = die[1] - 190 - (number // 3) * 190
        swatch = canvas.layer(color)
        canvas.box(swatch, (x, y, x + size, y + size))
        canvas.text(ink, x + size + 30, y + 8, label.upper(), size * 0.85)
    margin = 30
    rows = (len(legend) + 2) // 3
    window = (die[0] - margin, die[1] - 50 - 190 * rows, die[2] + margin, die[3] + margin)
    if arguments.window:
        window = tuple(arguments.window)
    height = round(arguments.pixels * (window[3] - window[1]) / (window[2] - window[0]))
    canvas.save(arguments.out, window, arguments.pixels, height)
    print(f"layout_picture: wrote {arguments.out}, {arguments.pixels} x {height} px")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayoutError as error:
        print(f"layout_picture: FAIL {error}", file=sys.stderr)
        sys.exit(1)
