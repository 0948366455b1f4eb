#!/usr/bin/env python3
# Supply current density check
import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

BUCKET_UM = 20.0
TOLERANCE_UM = 0.002
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


class CheckError(Exception):
    pass


def technology(path):
    """Layers in stack order with their type and DC current limit (mA per um, or per cut)."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        limit = None
        match = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if match:
            value = match.group(1).split()
            if len(value) != 1:
                raise CheckError(f"{name}: DCCURRENTDENSITY as a table is not read by this check")
            limit = float(value[0])
        layers.append((name, kind.group(1), limit))
    if not layers:
        raise CheckError(f"{path} has no routing or cut layer")
    return layers


class Index:
    """Boxes of one kind, found by the points that they hold."""

    def __init__(self):
        self.buckets = defaultdict(list)
        self.boxes = []

    def add(self, layer, box, payload):
        number = len(self.boxes)
        self.boxes.append((layer, box, payload))
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.buckets[(layer, i, j)].append(number)

    def holding(self, layer, x, y):
        found = []
        for number in self.buckets.get((layer, int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
            _, (x0, y0, x1, y1), _ = self.boxes[number]
            if x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM:
                found.append(number)
        return found

    def nearest(self, layer, x, y, reach):
        """The box closest to a point, within reach."""
        best = None
        for i in range(int((x - reach) // BUCKET_UM), int((x + reach) // BUCKET_UM) + 1):
            for j in range(int((y - reach) // BUCKET_UM), int((y + reach) // BUCKET_UM) + 1):
                for number in self.buckets.get((layer, i, j), ()):
                    x0, y0, x1, y1 = self.boxes[number][1]
                    distance = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, number)
        return [best[1]] if best else []


def read_geometry(path, nets):
    wires = Index()
    vias = Index()
    try:
        rows = list(csv.reader(open(path), delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for row in rows:
        if len(row) < 7 or row[0] not in ("wire", "pin", "cellpin", "via"):
            raise CheckError(f"{path}: unreadable line {row}")
        kind, net, layer = row[:3]
        if net not in nets:
            continue
        box = tuple(float(value) for value in row[3:7])
        if kind == "via":
            if len(row) < 8 or not row[7].isdigit() or int(row[7]) < 1:
                raise CheckError(f"{path}: a via on {layer} at {box[:2]} has no cut count")
            vias.add(layer, box, int(row[7]))

            # The solver also places nodes on a via's metal plates
            for plate in row[8:10]:
                wires.add(plate, box, "via")
        else:
            wires.add(layer, box, kind)
    return wires, vias


def main():
    parser = argparse.ArgumentParser(description="Supply current density per wire segment and via against the "
                                                 "technology's DC limit.")
    parser.add_argument("--currents", required=True, help="folder with NET.current.csv for each supply net")
    parser.add_argument("--geometry", required=True, help="supply wires, vias and macro pins of the same layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--scale", type=float, default=1.25, help="current multiple to judge")
    parser.add_argument("--limit-pct", type=float, default=70.0, help="share of the DC limit allowed")
    parser.add_argument("--report", help="file for the worst segment of each layer")
    parser.add_argument("--rails", help="file for every Metal1 segment at 1%% of its limit or more, for the power map")
    arguments = parser.parse_args()

    # Read the limits and the supply nets' currents
    try:
        layers = technology(arguments.tech_lef)
        files = sorted(glob.glob(os.path.join(arguments.currents, "*.current.csv")))
        if not files:
            raise CheckError(f"{arguments.currents} holds no *.current.csv")
        nets = {os.path.basename(path)[:-len(".current.csv")]: path for path in files}
        print(f"check_current: supply nets {', '.join(sorted(nets))} from {arguments.currents}")
        wires, vias = read_geometry(arguments.geometry, set(nets))
    except CheckError as error:
        print(f"check_current: FAIL {error}")
        return 1
    limits = {name: limit for name, _, limit in layers}
    order = [name for name, _, _ in layers]
    cut_between = {}
    for position, (name, kind, _) in enumerate(layers):
        if kind == "CUT" and 0 < position < len(layers) - 1:
            cut_between[(order[position - 1], order[position + 1])] = name

    # Judge each wire segment, and gather each via's current
    worst = {}
    rails = []
    unmatched = []
    via_current = defaultdict(float)
    inside_cells = 0.0
    for net, path in nets.items():
        with open(path) as stream:
            reader = csv.reader(stream)
            if next(reader, None) != HEADER:
                print(f"check_current: FAIL {path} does not start with the expected header")
                return 1
            rows = 0
            for row in reader:
                rows += 1
                try:
                    layer0, x0, y0, layer1, x1, y1, amps = row[0], *map(float, row[1:3]), row[3], *map(float, row[4:7])
                except (ValueError, IndexError):
                    print(f"check_current: FAIL {path} line {rows + 1} is unreadable")
                    return 1
                amps = abs(amps)
                if layer0 == layer1:
                    if x0 == x1 and y0 == y1:
                        continue
                    # A slanted segment joins nodes inside one wide shape: take the shape's narrower side
                    across = 3 if y0 == y1 else 2 if x0 == x1 else None
                    # Current spreads over the widest shape that holds the segment; across two shapes, the narrower one binds
                    def width_of(numbers):
                        sides = [(wires.boxes[n][1][2] - wires.boxes[n][1][0], wires.boxes[n][1][3] - wires.boxes[n][1][1])
                                 for n in numbers]
                        return max(side[across - 2] if across else min(side) for side in sides)

                    start = wires.holding(layer0, x0, y0)
                    end = wires.holding(layer0, x1, y1)
                    both = set(start) & set(end)
                    if not start or not end:
                        if amps > 0:
                            unmatched.append(f"{net} {layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                        continue
                    if any(all(wires.boxes[n][2] == "cellpin" for n in side) for side in (start, end)):
                        inside_cells = max(inside_cells, amps)
                        continue
                    width = width_of(both) if both else min(width_of(start), width_of(end))
                    if limits.get(layer0) is None:
                        print(f"check_current: FAIL the technology LEF gives {layer0} no DC limit")
                        return 1
                    ratio = arguments.scale * amps * 1e3 / width / limits[layer0]
                    where = f"{net} ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f}), {width:.2f} um wide, {amps * 1e3:.3f} mA"
                else:
                    cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
                    if cut is None:
                        print(f"check_current: FAIL {path} line {rows + 1} joins {layer0} and {layer1}, which are not adjacent")
                        return 1
                    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                    # The solver joins a via's nodes on both plates, which may lie just beside its cuts
                    found = (vias.holding(cut, *middle) or vias.holding(cut, x0, y0) or vias.holding(cut, x1, y1)
                             or vias.nearest(cut, *middle, math.dist((x0, y0), (x1, y1))))
                    if not found:
                        if amps > 0:
                            unmatched.append(f"{net} {cut} ({middle[0]:g}, {middle[1]:g})")
                        continue
                    smallest = min(found, key=lambda n: (vias.boxes[n][1][2] - vias.boxes[n][1][0])
                                   * (vias.boxes[n][1][3] - vias.boxes[n][1][1]))
                    via_current[(net, smallest)] += amps
                    continue
                if layer0 == "Metal1" and ratio >= 0.01:
                    rails.append(f"{net}\t{(x0 + x1) / 2:.3f}\t{(y0 + y1) / 2:.3f}\t{width:.3f}\t{amps * 1e3:.4f}\t"
                                 f"{100 * ratio:.2f}\n")
                if ratio > worst.get(layer0, (-1.0, ""))[0]:
                    worst[layer0] = (ratio, where)
        if rows == 0:
            print(f"check_current: FAIL {path} holds no segment")
            return 1
        print(f"check_current: {net}: {rows} segments read")

    # Judge each via by its current per cut
    for (net, number), amps in via_current.items():
        cut, box, cuts = vias.boxes[number]
        if limits.get(cut) is None:
            print(f"check_current: FAIL the technology LEF gives {cut} no DC limit")
            return 1
        ratio = arguments.scale * amps * 1e3 / cuts / limits[cut]
        if ratio > worst.get(cut, (-1.0, ""))[0]:
            worst[cut] = (ratio, f"{net} ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}), "
                                 f"{cuts} cuts, {amps * 1e3:.3f} mA")

    # Report each layer's worst place against the limit
    if unmatched:
        print(f"check_current: FAIL {len(unmatched)} segments with current lie on no supply shape, e.g. "
              + "; ".join(unmatched[:3]))
        return 1
    if not worst:
        print("check_current: FAIL no segment was judged")
        return 1
    lines = []
    for layer in order:
        if layer in worst:
            ratio, where = worst[layer]
            lines.append(f"{layer:10s} {100 * ratio:7.2f}% of the DC limit ({limits[layer]:g} mA"
                         f"{' per cut' if cut_between and layer in cut_between.values() else '/um'}) at {where}")
    for line in lines:
        print(f"check_current: {line}")
    print(f"check_current: not judged, segments inside standard cells' own pins, at most {inside_cells * 1e3:.3f} mA")
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.writelines(line + "\n" for line in lines)
    if arguments.rails:
        with open(arguments.rails, "w") as stream:
            stream.write("net\tx_um\ty_um\twidth_um\tmA\tpct_of_limit\n")
            stream.writelines(rails)
        print(f"check_current: {len(rails)} Metal1 segments at 1% of the limit or more written to {arguments.rails}")
    layer, (ratio, where) = max(worst.items(), key=lambda item: item[1][0])
    print(f"FIGURE current_density_pct {100 * ratio:.2f}")
    print(f"check_current: worst {100 * ratio:.2f}% on {layer} at {arguments.scale:g} times the current, "
          f"against {arguments.limit_pct:g}%")
    if 100 * ratio > arguments.limit_pct:
        print(f"check_current: FAIL {layer} carries {100 * ratio:.2f}% of its DC limit")
        return 1
    print("check_current: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
