#!/usr/bin/env python3
# Detail picture of the metal-only change
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import klayout.db as db
import klayout.lay as lay

import layout_data
import layout_draw
from layout_data import LayoutError

NET_COLORS = (0x1f6fd0, 0xf07800, 0x109a40, 0xd81e28, 0x8a3fd0, 0x00a8b8, 0xe0409a, 0x8c5a28, 0x98a000, 0x505aa0)
CELL_FRAME = 0xa4a4a4
WIRE_COLOR = 0xd8d8d8
SUPPLY_COLOR = 0xefefef
SPARE_COLOR = 0x000000
GATE_COLOR = 0xc00060
INK = 0x202020
SKIPPED_CELLS = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")

# Sizes in pixels of the picture
MARGIN = 16
TITLE_HEIGHT = 26
CHAR_WIDTH = 8
LINE_HEIGHT = 17
WIRE_WIDTH = 3
VIA_SIZE = 7
HALO = 1.5
MARK_SIZE = 14
DETAIL_LEAST = 200
DETAIL_MOST = 320


def read_shapes(path):
    """Changed shapes as (net, layer or via, box in database units)."""
    shapes = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                box = tuple(int(value) for value in fields[2:])
            except ValueError:
                raise LayoutError(f"{path}:{number}: not net, layer and four coordinates: {line.strip()[:100]}")
            if box[0] > box[2] or box[1] > box[3]:
                raise LayoutError(f"{path}:{number}: the box is not lower left to upper right")
            shapes.append((layout_data.unescape(fields[0]), fields[1], box))
    if not shapes:
        raise LayoutError(f"{path} holds no shapes")
    return shapes


def read_names(path):
    with open(path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        raise LayoutError(f"{path} names no instance")
    return names


def read_stack(lef_paths, def_path):
    """Layer order, routing layers, and each via's layers, from the LEF files and the DEF's VIAS section."""
    order = []
    routing = set()
    vias = {}
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            order.append(name)
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                routing.add(name)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
    for statement in layout_data.statements(def_path, "VIAS"):
        match = re.match(r"-\s+(\S+).*?\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if match:
            vias[match.group(1)] = list(match.groups()[1:])
    if not routing:
        raise LayoutError("the LEF files define no routing layer")
    return order, routing, vias


def box_gap(first, second):
    dx = max(0.0, first[0] - second[2], second[0] - first[2])
    dy = max(0.0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


def union(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def group_nets(bounds, join):
    """Nets whose wiring lies within the join distance of each other, chained, north first."""
    groups = [[name] for name in bounds]
    merged = True
    while merged:
        merged = False
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                if min(box_gap(bounds[a], bounds[b]) for a in groups[first] for b in groups[second]) <= join:
                    groups[first] += groups.pop(second)
                    merged = True
                    break
            if merged:
                break
    boxes = []
    for group in groups:
        box = bounds[group[0]]
        for name in group[1:]:
            box = union(box, bounds[name])
        boxes.append((box, sorted(group)))
    return sorted(boxes, key=lambda item: -item[0][3])


def span(names, order):
    """Names in stack order, a run of three or more written as a range."""
    ranked = sorted(set(names), key=lambda name: order.index(name) if name in order else len(order))
    if len(ranked) >= 3 and all(order.index(b) - order.index(a) == 2 for a, b in zip(ranked, ranked[1:])
                                if a in order and b in order):
        return f"{ranked[0]} to {ranked[-1]}"
    return " ".join(ranked)


def nice_length(target):
    """A round scale bar length in um near the target."""
    power = 10 ** math.floor(math.log10(target))
    for step in (5, 2, 1):
        if step * power <= target:
            return step * power
    return power


class Picture(layout_draw.Canvas):
    """Canvas in pixel units, with labels in the viewer's own font."""

    # Labels are drawn as texts in the viewer's bitmap font, because the stroke font of Canvas.text has capitals only
    # and net names are case-sensitive.

    def __init__(self):
        super().__init__()
        self.labels = []

    def label(self, x, y, text):
        self.labels.append((x, y, text))

    def save(self, path, window, width, height):
        # Put the labels on a layer of their own above every shape
        text_layer = self.layer(INK, frame=0xffffff)
        for x, y, text in self.labels:
            self.top.shapes(text_layer).insert(db.DText(text, db.DTrans(db.DVector(x, y))))
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, color, fill, frame, line, dither, transparent in self.styles:
            props = lay.LayerPropertiesNode()
            props.source = f"{number}/0@1"
            props.fill_color = color
            props.frame_color = frame
            props.width = line
            props.dither_pattern = dither if fill else 1
            props.transparent = transparent
            view.insert_layer(view.end_layers(), props)
        # The text origin is drawn in the layer's frame colour, so the white frame hides it on the label's backing
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                           ("text-visible", "true"), ("text-font", "0"), ("apply-text-trans", "false"),
                           ("text-color", "#202020"), ("cell-box-visible", "false")):
            view.set_config(key, value)
        view.zoom_box(db.DBox(*window))
        view.save_image_with_options(path, width, height, 0, 0, 1, db.DBox(*window), False)


def text_box(x, y, text):
    """Pixel box that a label at (x, y) covers, with its backing."""
    return (x - 4, y - 4, x + CHAR_WIDTH * len(text) + 4, y + LINE_HEIGHT - 1)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def load_wiring(def_path, lef_paths):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.produce_routing = True
    config.routing_suffix = ""
    config.routing_datatype = 0
    config.produce_special_routing = True
    config.special_routing_suffix = ".SPNET"
    config.special_routing_datatype = 1
    config.produce_via_geometry = False
    config.net_property_name = "net"
    for switch in ("produce_pins", "produce_lef_pins", "produce_obstructions", "produce_blockages", "produce_labels",
                   "produce_lef_labels", "produce_fills", "produce_cell_outlines"):
        setattr(config, switch, False)
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


class Panels:
    """Draws panels of the layout onto one picture, the changed nets bright over dim wiring and cells."""

    def __init__(self, canvas, instances, masters, wiring, shapes, stack, colors, unit):
        self.canvas = canvas
        self.instances = instances
        self.masters = masters
        self.wiring = wiring
        self.shapes = shapes
        self.order, self.routing, self.vias = stack
        self.unit = unit
        self.placed = []
        self.wire_layers = []
        self.supply_layers = []
        for index in wiring.layer_indexes():
            name = wiring.get_info(index).name
            if name in self.routing:
                self.wire_layers.append(index)
            elif name.endswith(".SPNET") and name.split(".")[0] in self.routing:
                self.supply_layers.append(index)

        # Stack the picture's layers, bottom first
        self.supply_layer = canvas.layer(SUPPLY_COLOR)
        self.wire_layer = canvas.layer(WIRE_COLOR)
        self.cell_layer = canvas.layer(CELL_FRAME, fill=False)
        self.frame_layer = canvas.layer(INK, fill=False)
        self.halo_layer = canvas.layer(0xffffff)
        self.net_layers = {net: canvas.layer(color) for net, color in colors.items()}
        self.via_layers = {net: canvas.layer(color, frame=INK) for net, color in colors.items()}
        self.mark_layers = {color: canvas.layer(color, fill=False, width=3) for color in (SPARE_COLOR, GATE_COLOR)}
        self.window_layer = canvas.layer(INK, fill=False)
        self.backing_layer = canvas.layer(0xffffff, frame=0x909090)
        self.leader_layer = canvas.layer(INK)

    def draw(self, panel, labelled, wire_width, via_size):
        x0, y0, x1, y1 = panel["window"]
        factor = panel["scale"]
        ox, oy = panel["origin"]
        right_edge, top_edge = ox + panel["size"][0], oy + panel["size"][1]
        canvas = self.canvas

        def to_picture(x, y):
            return ox + (x - x0) * factor, oy + (y - y0) * factor

        def inside(box):
            return (max(box[0], ox), max(box[1], oy), min(box[2], right_edge), min(box[3], top_edge))

        # Draw the cells
        clip = db.DBox(x0, y0, x1, y1)
        count = 0
        for inst in self.instances.values():
            box = db.DBox(*inst["box"])
            if not box.overlaps(clip) or inst["master"].startswith(SKIPPED_CELLS):
                continue
            if self.masters[inst["master"]]["class"][0] != "CORE":
                continue
            box = box & clip
            canvas.box(self.cell_layer, (*to_picture(box.left, box.bottom), *to_picture(box.right, box.top)))
            count += 1

        # Draw the other wires, clipped to the panel
        dbu = self.wiring.dbu
        window = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
        trans = db.ICplxTrans(factor * dbu / layout_draw.DBU, 0, False,
                              round((ox - x0 * factor) / layout_draw.DBU), round((oy - y0 * factor) / layout_draw.DBU))
        found = {}
        wires = 0
        top = self.wiring.top_cell()
        for layers, target in ((self.supply_layers, self.supply_layer), (self.wire_layers, self.wire_layer)):
            region = db.Region()
            for index in layers:
                for shape in top.shapes(index).each_overlapping(window):
                    net = layout_data.unescape(str(shape.property("net") or ""))
                    if net in self.net_layers:
                        found[net] = found.get(net, 0) + 1
                        continue
                    region.insert(shape.polygon)
                    wires += 1
            canvas.top.shapes(target).insert((region & db.Region(window)).transformed(trans))
        for net in panel.get("nets", []):
            if not found.get(net):
                raise LayoutError(f"{net} has changed shapes but no wiring in the DEF")

        # Draw the changed nets at least a few pixels wide, wires by layer from the bottom, vias on top
        drawn = []
        own = [(net, layer, tuple(value * self.unit for value in box)) for net, layer, box in self.shapes]
        own = sorted((item for item in own if db.DBox(*item[2]).overlaps(clip)),
                     key=lambda item: (item[1] in self.vias, self.order.index(item[1]) if item[1] in self.order else 0))
        for net, layer, box in own:
            left, bottom = to_picture(max(box[0], x0), max(box[1], y0))
            right, upper = to_picture(min(box[2], x1), min(box[3], y1))
            cx, cy = (left + right) / 2, (bottom + upper) / 2
            if layer in self.vias:
                half_x = half_y = max(via_size, right - left, upper - bottom) / 2
                target = self.via_layers[net]
            else:
                half_x = max(wire_width, right - left) / 2
                half_y = max(wire_width, upper - bottom) / 2
                target = self.net_layers[net]
            canvas.box(self.halo_layer, inside((cx - half_x - HALO, cy - half_y - HALO, cx + half_x + HALO,
                                                cy + half_y + HALO)))
            canvas.box(target, inside((cx - half_x, cy - half_y, cx + half_x, cy + half_y)))
            drawn.append((cx - half_x, cy - half_y, cx + half_x, cy + half_y))
        print(f"change_picture: {panel['title']}: {count} cells, {wires} other wires, {len(own)} changed shapes, "
              f"scale {factor:.2f} px/um", flush=True)

        # Frame the panel and give it a title and a scale bar
        canvas.box(self.frame_layer, (ox, oy, right_edge, top_edge))
        canvas.label(ox, top_edge + 6, panel["heading"])
        bar = nice_length(min(150, panel["size"][0] / 3) / factor)
        text = f"{bar:g} um"
        canvas.box(self.backing_layer, (ox + 8, oy + 8, ox + 24 + bar * factor + CHAR_WIDTH * len(text) + 8, oy + 30))
        canvas.box(self.leader_layer, (ox + 16, oy + 16, ox + 16 + bar * factor, oy + 20))
        canvas.label(ox + 24 + bar * factor, oy + 12, text)

        # Outline the detail windows that lie in this panel
        for detail in panel.get("details", []):
            dx0, dy0, dx1, dy1 = detail["window"]
            canvas.box(self.window_layer, (*to_picture(dx0, dy0), *to_picture(dx1, dy1)))

        # Mark the spares and gates
        boxes = []
        for mark in panel["marks"]:
            left, bottom = to_picture(*mark["box"][:2])
            right, upper = to_picture(*mark["box"][2:])
            cx, cy = (left + right) / 2, (bottom + upper) / 2
            half_x = max(MARK_SIZE, right - left) / 2
            half_y = max(MARK_SIZE, upper - bottom) / 2
            box = (cx - half_x, cy - half_y, cx + half_x, cy + half_y)
            canvas.box(self.mark_layers[mark["color"]], inside(box))
            boxes.append(box)
        if not labelled:
            return

        # Label each mark where the label meets no other label, mark or changed wire
        for mark, box in zip(panel["marks"], boxes):
            text = f"{mark['name']} ({mark['role']})"
            size = CHAR_WIDTH * len(text)
            cx = (box[0] + box[2]) / 2
            candidates = [(x, y) for rise in (24, 48, 72, 96, 120) for y in (box[3] + rise, box[1] - rise - LINE_HEIGHT)
                          for x in (cx - 12, cx + 12 - size, cx - size / 2, cx - 60, cx + 60 - size)]
            chosen = None
            for x, y in candidates:
                area = text_box(x, y, text)
                within = area[0] >= ox + 2 and area[2] <= right_edge - 2 and area[1] >= oy + 34 and area[3] <= top_edge - 2
                if within and not any(overlaps(area, other) for other in boxes + self.placed + drawn):
                    chosen = (x, y)
                    break
            if chosen is None:
                print(f"change_picture: no free place for the label of {mark['name']}, drawn over the wiring",
                      flush=True)
                x, y = candidates[0]
                chosen = (min(max(x, ox + 6), right_edge - size - 6), min(max(y, oy + 38), top_edge - LINE_HEIGHT))
            x, y = chosen
            area = text_box(x, y, text)
            self.placed.append(area)
            # Run the leader from the mark's nearer edge to the label's
            start_y, end_y = (box[3], area[1]) if area[1] > box[3] else (box[1], area[3])
            canvas.path(self.leader_layer, [(cx, start_y), (min(max(cx, area[0] + 6), area[2] - 6), end_y)], 1.2)
            canvas.box(self.backing_layer, area)
            canvas.label(x, y, text)


def main():
    parser = argparse.ArgumentParser(description="Detail picture of a metal-only change.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--shapes", required=True, help="changed shapes: net, layer or via, x0 y0 x1 y1 in DEF units")
    parser.add_argument("--used", required=True, help="used spare cells, one a line")
    parser.add_argument("--gate", nargs="+", required=True, help="reconnected clock gates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=1400)
    parser.add_argument("--margin", type=float, default=30.0, help="um around the changed wiring")
    parser.add_argument("--join", type=float, default=100.0, help="um, nets closer than this share a panel")
    parser.add_argument("--detail", type=float, default=10.0, help="um each side of a used spare in its detail")
    parser.add_argument("--panel-height", type=int, default=600, help="pixels, the tallest panel")
    parser.add_argument("--title", default="Release 1.4 metal-only change")
    arguments = parser.parse_args()
    layout_data.require([arguments.def_file, *arguments.lef, arguments.shapes, arguments.used])

    # Read the changed shapes and the cells to mark
    shapes = read_shapes(arguments.shapes)
    spares = read_names(arguments.used)
    nets = sorted({net for net, _, _ in shapes})
    print(f"change_picture: {len(shapes)} shapes of {len(nets)} nets in {arguments.shapes}", flush=True)
    stack = read_stack(arguments.lef, arguments.def_file)
    order, routing, vias = stack
    for net, layer, _ in shapes:
        if layer not in routing and layer not in vias:
            raise LayoutError(f"{arguments.shapes}: {net} has a shape on {layer}, which is no routing layer or via")

    # Find the spares and gates in the layout
    header = layout_data.read_def_header(arguments.def_file)
    masters = layout_data.read_lefs(arguments.lef)
    instances = layout_data.read_components(arguments.def_file, masters, header["dbu"])
    print(f"change_picture: read {arguments.def_file}, {len(instances)} components", flush=True)
    marks = []
    for role, names, color in (("used spare", spares, SPARE_COLOR), ("clock gate", arguments.gate, GATE_COLOR)):
        for name in names:
            if name not in instances:
                raise LayoutError(f"{role} {name} is not in {arguments.def_file}")
            marks.append({"name": name, "role": role, "color": color, "box": instances[name]["box"]})
    print("change_picture: marked " + ", ".join(f"{mark['name']} ({instances[mark['name']]['master']})"
                                                for mark in marks), flush=True)

    # Group the nets into panels, each with the marks nearest to it
    unit = 1.0 / header["dbu"]
    bounds = {}
    for net, _, box in shapes:
        box = tuple(value * unit for value in box)
        bounds[net] = union(bounds[net], box) if net in bounds else box
    panels = [{"box": box, "nets": group, "marks": [], "details": []} for box, group in group_nets(bounds, arguments.join)]
    for mark in marks:
        centre = ((mark["box"][0] + mark["box"][2]) / 2, (mark["box"][1] + mark["box"][3]) / 2)
        nearest = min(panels, key=lambda panel: box_gap(panel["box"], centre + centre))
        nearest["box"] = union(nearest["box"], mark["box"])
        nearest["marks"].append(mark)
    details = []
    for number, panel in enumerate(panels):
        panel["window"] = grown(panel["box"], arguments.margin)
        lanes = sorted({match.group(1) for mark in panel["marks"]
                        for match in [re.search(r"u_lane(\d+)\.", mark["name"])] if match})
        panel["title"] = f"Lane {' and '.join(lanes)}" if lanes else f"Region {number + 1}"
        x0, y0, x1, y1 = panel["window"]
        panel["heading"] = f"{panel['title']}: x {x0:.0f} to {x1:.0f} um, y {y0:.0f} to {y1:.0f} um"
        print(f"change_picture: {panel['title']}: ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f}) um, "
              f"nets {' '.join(panel['nets'])}", flush=True)
        for mark in panel["marks"]:
            if mark["role"] == "used spare":
                cx, cy = (mark["box"][0] + mark["box"][2]) / 2, (mark["box"][1] + mark["box"][3]) / 2
                detail = {"window": grown((cx, cy, cx, cy), arguments.detail), "marks": [mark],
                          "title": f"{panel['title']}, {mark['name']}"}
                detail["heading"] = detail["title"]
                panel["details"].append(detail)
                details.append(detail)

    # Read the wiring
    wiring = load_wiring(arguments.def_file, arguments.lef)
    print(f"change_picture: read the wiring of {arguments.def_file}", flush=True)

    # Colour the nets, panel by panel
    colors = {}
    for panel in panels:
        for net in panel["nets"]:
            colors[net] = NET_COLORS[len(colors) % len(NET_COLORS)]

    # Write the legend rows: each net on two lines, then the marks and the dim layers
    legend = [("heading", "Changed nets", None)]
    for panel in panels:
        for net in panel["nets"]:
            own = [(layer, box) for name, layer, box in shapes if name == net]
            wires = [layer for layer, _ in own if layer in routing]
            cuts = [layer for name, _ in own if name in vias for layer in vias[name] if layer not in routing]
            length = sum(max(box[2] - box[0], box[3] - box[1]) - min(box[2] - box[0], box[3] - box[1])
                         for layer, box in own if layer in routing) * unit
            legend.append(("net", net, colors[net]))
            detail = span(wires, order) + (f", {span(cuts, order)}" if cuts else "") + f", {length:.0f} um"
            legend.append(("detail", f"{panel['title'].lower()}, {detail}", None))
    legend += [("gap", "", None), ("heading", "Key", None), ("mark", "used spare", SPARE_COLOR),
               ("mark", "clock gate", GATE_COLOR), ("via", "via of a changed net", None),
               ("cell", "cell outline", None), ("wire", "other signal wire", None), ("supply", "supply wire", None)]
    if details:
        legend.append(("window", "detail window", None))
    legend_width = 28 + CHAR_WIDTH * max(len(text) for _, text, _ in legend)
    legend_height = LINE_HEIGHT * len(legend)

    # Fit each lane panel to the picture's width, no taller than the panel height
    width = arguments.pixels
    inner = width - 2 * MARGIN
    for panel in panels:
        x0, y0, x1, y1 = panel["window"]
        panel["scale"] = min(inner / (x1 - x0), arguments.panel_height / (y1 - y0))
        panel["size"] = ((x1 - x0) * panel["scale"], (y1 - y0) * panel["scale"])

    # Stack the lane panels, then put the details and legend in a column beside the last, or below where it is narrow
    canvas = Picture()
    canvas.label(MARGIN, -MARGIN - 14, f"{arguments.title}: {len(nets)} rerouted nets, {len(spares)} used spares, "
                                       f"{len(arguments.gate)} clock gates")
    cursor = -MARGIN - TITLE_HEIGHT
    for panel in panels:
        cursor -= TITLE_HEIGHT
        panel["origin"] = (MARGIN, cursor - panel["size"][1])
        cursor -= panel["size"][1] + MARGIN
    last = panels[-1]
    column_x = MARGIN + last["size"][0] + 2 * MARGIN
    if width - MARGIN - column_x >= max(legend_width, 2 * DETAIL_LEAST + MARGIN):
        column_top = last["origin"][1] + last["size"][1] + TITLE_HEIGHT
        column_width = width - MARGIN - column_x
    else:
        column_x, column_top, column_width = MARGIN, cursor, inner
    across = max(1, min(len(details), int((column_width + MARGIN) // (DETAIL_LEAST + MARGIN))))
    side = min(DETAIL_MOST, (column_width - (across - 1) * MARGIN) / across)
    row_top = column_top
    for number, detail in enumerate(details):
        row, place = divmod(number, across)
        row_top = column_top - row * (side + TITLE_HEIGHT + MARGIN)
        detail["size"] = (side, side)
        detail["origin"] = (column_x + place * (side + MARGIN), row_top - TITLE_HEIGHT - side)
        detail["scale"] = side / (detail["window"][2] - detail["window"][0])
    legend_top = row_top - TITLE_HEIGHT - side - MARGIN if details else column_top
    height = round(-min(cursor, legend_top - legend_height - MARGIN))

    # Draw the panels, then the legend
    drawing = Panels(canvas, instances, masters, wiring, shapes, stack, colors, unit)
    for panel in panels:
        drawing.draw(panel, True, WIRE_WIDTH, VIA_SIZE)
    for detail in details:
        drawing.draw(detail, False, WIRE_WIDTH, VIA_SIZE - 2)
    lx, ly = column_x, legend_top
    for kind, text, color in legend:
        ly -= LINE_HEIGHT
        swatch = (lx, ly + 2, lx + 18, ly + 12)
        if kind == "heading":
            canvas.label(lx, ly, text)
            continue
        if kind == "net":
            canvas.box(drawing.net_layers[text], (lx, ly + 5, lx + 18, ly + 9))
        elif kind == "mark":
            canvas.box(drawing.mark_layers[color], swatch)
        elif kind == "via":
            canvas.box(drawing.via_layers[next(iter(colors))], (lx + 5, ly + 3, lx + 13, ly + 11))
        elif kind == "cell":
            canvas.box(drawing.cell_layer, swatch)
        elif kind == "wire":
            canvas.box(drawing.wire_layer, (lx, ly + 6, lx + 18, ly + 8))
        elif kind == "supply":
            canvas.box(drawing.supply_layer, swatch)
        elif kind == "window":
            canvas.box(drawing.window_layer, swatch)
        canvas.label(lx + 28, ly, text)

    canvas.save(arguments.out, (0, -height, width, 0), width, height)
    print(f"change_picture: wrote {arguments.out}, {width} x {height} px, {len(panels)} lane panels and "
          f"{len(details)} details")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayoutError as error:
        print(f"change_picture: FAIL {error}", file=sys.stderr)
        sys.exit(1)
