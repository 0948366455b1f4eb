#!/usr/bin/env python3
# Standard-cell power density map
import argparse
import os
import re
import sys

import layout_data
from layout_data import LayoutError

CLASSES = ("root", "trunk", "gate", "clock", "hold", "register", "other")
TRUNK = re.compile(r"^clock_(trunk_\d+|output_trunk_\d+|link_trunk_\d+|event_trunk|link_west|link_east)$")


def classify(name, master, clock_drivers):
    if name in ("clock_hub", "clock_core_root"):
        return "root"
    if TRUNK.match(name):
        return "trunk"
    if master.startswith("sg13g2_slgcp") or re.match(r"u_core\.u_clocks\.u_mux_\w+\.u_cell$", name):
        return "gate"
    if name in clock_drivers:
        return "clock"
    if name.startswith("hold"):
        return "hold"
    if re.match(r"sg13g2_s?dfr|sg13g2_s?dff|sg13g2_dlh", master):
        return "register"
    return "other"


def clock_drivers(nets, instances, masters):
    """Instances whose output drives a clock net."""
    drivers = set()
    for net in nets.values():
        if net["use"] != "CLOCK":
            continue
        for inst, pin in net["connections"]:
            if inst == "PIN" or inst not in instances:
                continue
            direction, _ = masters[instances[inst]["master"]]["pins"].get(pin, ("INOUT", "SIGNAL"))
            if direction == "OUTPUT":
                drivers.add(inst)
    return drivers


def make_tiles(regions, tile):
    tiles = []
    for region in regions:
        x0, y0, x1, y1 = region["box"]
        if x1 - x0 <= 0 or y1 - y0 <= 0:
            continue
        columns = max(1, round((x1 - x0) / tile))
        rows = max(1, round((y1 - y0) / tile))
        width = (x1 - x0) / columns
        height = (y1 - y0) / rows
        for row in range(rows):
            for column in range(columns):
                box = (x0 + column * width, y0 + row * height, x0 + (column + 1) * width, y0 + (row + 1) * height)
                tiles.append({"channel": region["channel"], "box": box, "power": dict.fromkeys(CLASSES, 0.0),
                              "count": dict.fromkeys(CLASSES, 0), "names": [], "vdd": 0.0, "vss": 0.0})
    return tiles


def find_tile(tiles, index, x, y):
    for number in index.get((int(x // 50), int(y // 50)), ()):
        x0, y0, x1, y1 = tiles[number]["box"]
        if x0 <= x < x1 and y0 <= y < y1:
            return tiles[number]
    return None


def tile_index(tiles):
    index = {}
    for number, tile in enumerate(tiles):
        x0, y0, x1, y1 = tile["box"]
        for i in range(int(x0 // 50), int(x1 // 50) + 1):
            for j in range(int(y0 // 50), int(y1 // 50) + 1):
                index.setdefault((i, j), []).append(number)
    return index


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def density(power_w, area_um2):
    """mW/mm2 from watts and um2."""
    return power_w * 1e3 / (area_um2 * 1e-6)


def describe(tile):
    parts = []
    for kind in CLASSES:
        if tile["count"][kind]:
            parts.append(f"{kind} {tile['count'][kind]} ({100 * tile['power'][kind] / tile['total']:.0f}%)")
    return ", ".join(parts)


def row_text(tile):
    x0, y0, x1, y1 = tile["box"]
    named = " ".join(tile["names"][:4]) + (" ..." if len(tile["names"]) > 4 else "")
    return (f"{tile['channel']:<9} {x0:7.1f} {y0:7.1f} {x1 - x0:5.1f}x{y1 - y0:<5.1f} {1e6 * tile['total']:8.1f} "
            f"{tile['density']:7.1f} {tile['ratio']:5.2f} {1e3 * tile['vdd']:5.2f} {1e3 * tile['vss']:5.2f}  "
            f"{describe(tile)}{'  [' + named + ']' if named else ''}")


HEADER = (f"{'channel':<9} {'x_um':>7} {'y_um':>7} {'size_um':<11} {'uW':>8} {'mW/mm2':>7} {'ratio':>5} "
          f"{'VDDmV':>5} {'VSSmV':>5}  cells by class (count, share of tile power)")


def slope(xs, ys):
    """Least-squares slope and intercept."""
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    spread = sum((x - mean_x) ** 2 for x in xs)
    if spread == 0:
        raise LayoutError("all tiles have the same density, no slope to fit")
    gain = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / spread
    return gain, mean_y - gain * mean_x


def read_rails(path):
    """Metal1 segments of the current check, with their share of the DC limit."""
    segments = []
    try:
        stream = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["net", "x_um", "y_um", "width_um", "mA", "pct_of_limit"]:
            raise LayoutError(f"{path} does not start with the current check's rail header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                segments.append((fields[0], float(fields[1]), float(fields[2]), float(fields[5])))
            except (ValueError, IndexError):
                raise LayoutError(f"{path} line {number} is unreadable")
    if not segments:
        raise LayoutError(f"{path} holds no Metal1 segment")
    return segments


def rail_shares(tiles, index, segments):
    """Worst Metal1 share in each tile, and the worst segment outside every tile."""
    for tile in tiles:
        tile["rail"] = 0.0
        tile["rail_at"] = None
    outside = (0.0, None)
    for net, x, y, share in segments:
        tile = find_tile(tiles, index, x, y)
        if tile is None:
            if share > outside[0]:
                outside = (share, (net, x, y))
            continue
        if share > tile["rail"]:
            tile["rail"] = share
            tile["rail_at"] = (net, x, y)
    return outside


def derive_limit(tiles, channels, arguments):
    """Worst tile against its channel's mean that keeps the IR budget, for each channel and for the densest."""
    print("\nLimit from the IR budget")

    # Fit the drop against the density over every tile, each rail
    densities = [tile["density"] for tile in tiles]
    fits = {}
    for rail in ("vdd", "vss"):
        gain, offset = slope(densities, [tile[rail] * 1e3 for tile in tiles])
        fits[rail] = gain
        print(f"  {rail.upper()} drop = {offset:.2f} mV + {gain * 1e3:.2f} uV per mW/mm2 (fit over {len(tiles)} tiles)")
    gain = max(fits.values())
    print(f"  IR ceiling: channel mean + ({arguments.ir_budget:.1f} mV - channel's worst drop) / "
          f"{gain * 1e3:.2f} uV per mW/mm2")
    print(f"  {'channel':<9} {'mean':>6} {'worst drop mV':>13} {'IR ceiling':>10} {'limit':>6}")
    limits = {}
    for name, entry in channels.items():
        worst = max(entry["vdd"], entry["vss"]) * 1e3
        ir_ceiling = entry["mean"] + (arguments.ir_budget - worst) / gain
        limits[name] = ir_ceiling / entry["mean"]
        print(f"  {name:<9} {entry['mean']:6.1f} {worst:13.2f} {ir_ceiling:10.0f} {limits[name]:6.2f}")
    densest = max(channels, key=lambda name: channels[name]["mean"])
    print(f"  one limit for every channel: {limits[densest]:.2f} times the channel mean, from the densest channel "
          f"({densest}, {channels[densest]['mean']:.1f} mW/mm2)")
    return limits[densest], limits


def draw(path, tiles, instances, masters, strips, core, drivers, limit):
    import layout_draw
    canvas = layout_draw.Canvas()
    steps = ((5, 0xf4f4f4), (10, 0xd9ecf7), (20, 0x9ecae1), (40, 0x6baed6), (60, 0xfdd49e), (80, 0xfc8d59),
             (120, 0xe34a33), (1e9, 0x99000d))
    shades = [canvas.layer(color) for _, color in steps]
    macro_layer = canvas.layer(0xbdbdbd, frame=0x636363)
    outline = canvas.layer(0x000000, fill=False, width=1)
    over = canvas.layer(0x000000, fill=False, width=3)
    trunk_line = canvas.layer(0x000000)
    trunk_mark = canvas.layer(0x000000)
    gate_mark = canvas.layer(0x00a000, frame=0x004000)
    root_mark = canvas.layer(0xff00ff, frame=0x600060)
    ink = canvas.layer(0x000000)

    # Shade each tile by its density
    for tile in tiles:
        for (top, _), shade in zip(steps, shades):
            if tile["density"] < top:
                canvas.box(shade, tile["box"])
                break
        if tile["ratio"] > limit:
            canvas.box(over, tile["box"])
    for strip in strips:
        canvas.box(macro_layer, strip["box"])
    canvas.box(outline, core)

    # Draw each trunk as a chain through its buffers
    chains = {}
    for name in instances:
        match = re.match(r"^clock_(trunk|output_trunk|link_trunk)_(\d+)$", name)
        if match:
            chains.setdefault(match.group(1), []).append((int(match.group(2)), name))
    centre = {name: ((inst["box"][0] + inst["box"][2]) / 2, (inst["box"][1] + inst["box"][3]) / 2)
              for name, inst in instances.items()}
    for chain in chains.values():
        canvas.path(trunk_line, [centre[name] for _, name in sorted(chain)], 3.0)
    for name in instances:
        x, y = centre[name]
        if TRUNK.match(name):
            canvas.box(trunk_mark, (x - 9, y - 9, x + 9, y + 9))
        elif name in ("clock_hub", "clock_core_root"):
            canvas.polygon(root_mark, [(x, y + 22), (x + 22, y), (x, y - 22), (x - 22, y)])
        elif classify(name, instances[name]["master"], drivers) == "gate":
            canvas.polygon(gate_mark, [(x - 14, y - 12), (x + 14, y - 12), (x, y + 14)])

    # Label the channels and the legend
    for strip in strips:
        x0, y0, x1, y1 = strip["box"]
        canvas.text(ink, (x0 + x1) / 2, (y0 + y1) / 2, strip["name"].upper().replace("_", " "), 30, centred=True)
    x = core[0]
    y = core[1] - 70
    low = 0
    for (top, _), shade in zip(steps, shades):
        canvas.box(shade, (x, y, x + 40, y + 40))
        canvas.box(outline, (x, y, x + 40, y + 40))
        label = f"{low}-{top}" if top < 1e9 else f">{low}"
        canvas.text(ink, x + 50, y + 8, label, 24)
        x += 50 + 24 * 0.8 * len(label) + 30
        low = top
    canvas.text(ink, x, y + 8, "MW/MM2", 24)
    y -= 60
    x = core[0]
    canvas.box(trunk_mark, (x, y + 11, x + 18, y + 29))
    canvas.text(ink, x + 30, y + 8, "TRUNK BUFFER", 24)
    canvas.polygon(gate_mark, [(x + 330, y + 6), (x + 358, y + 6), (x + 344, y + 32)])
    canvas.text(ink, x + 370, y + 8, "CLOCK GATE OR MUX", 24)
    canvas.polygon(root_mark, [(x + 830, y + 42), (x + 852, y + 20), (x + 830, y - 2), (x + 808, y + 20)])
    canvas.text(ink, x + 865, y + 8, "HUB AND CORE ROOT", 24)
    canvas.box(over, (x + 1320, y + 4, x + 1356, y + 36))
    canvas.text(ink, x + 1370, y + 8, f"OVER {limit:.1f}X CHANNEL MEAN", 24)
    canvas.text(ink, core[0], core[3] + 25, "STANDARD-CELL POWER DENSITY, POWER-VIRUS WINDOW, SLOW CORNER", 36)
    canvas.save(path, (core[0] - 40, core[1] - 200, core[2] + 40, core[3] + 90), 1600, 1700)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the power report")
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--settings", required=True, help="flow/floorplan_settings.tcl")
    parser.add_argument("--outline", required=True, help="outline.txt of the flow")
    parser.add_argument("--supply", type=float, default=1.08)
    parser.add_argument("--tile", type=float, default=50.0)
    parser.add_argument("--limit", type=float, default=None, help="worst tile against its channel mean")
    parser.add_argument("--rails", required=True, help="Metal1 segments that the current-density check wrote")
    parser.add_argument("--current-budget", type=float, default=70.0, help="percent of the DC limit")
    parser.add_argument("--ir-budget", type=float, default=17.3, help="mV of static drop at the simulated load")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--png")
    arguments = parser.parse_args()

    vdd_file = os.path.join(arguments.ir, "VDD.voltage.csv")
    vss_file = os.path.join(arguments.ir, "VSS.voltage.csv")
    layout_data.require([arguments.def_file, *arguments.lef, arguments.power, vdd_file, vss_file, arguments.settings,
                         arguments.outline, arguments.rails])

    # Read the layout, the power and the IR drop
    print(f"power_map: reading {arguments.def_file}", flush=True)
    masters = layout_data.read_lefs(arguments.lef)
    header = layout_data.read_def_header(arguments.def_file)
    instances = layout_data.read_components(arguments.def_file, masters, header["dbu"])
    nets = layout_data.read_nets(arguments.def_file)
    drivers = clock_drivers(nets, instances, masters)
    settings = layout_data.read_settings(arguments.settings)
    core = layout_data.core_box(arguments.outline)
    regions, strips = layout_data.channel_regions(settings, instances, core)
    print(f"power_map: {len(instances)} instances, {len(drivers)} clock drivers, {len(regions)} regions", flush=True)
    power = layout_data.read_power(arguments.power)
    vdd_low, _ = layout_data.read_voltages(vdd_file)
    _, vss_high = layout_data.read_voltages(vss_file)

    missing = sorted(set(instances) - set(power))
    if missing:
        raise LayoutError(f"{len(missing)} instances have no power, such as {missing[0]}")
    unknown = sorted(set(power) - set(instances))
    if unknown:
        raise LayoutError(f"{len(unknown)} instances of the power report are not in the layout, such as {unknown[0]}")

    # Put each standard cell's power into the tile that holds its centre
    tiles = make_tiles(regions, arguments.tile)
    index = tile_index(tiles)
    placed = 0
    for name, inst in instances.items():
        master = masters[inst["master"]]
        if master["class"][0] != "CORE":
            continue
        cell_master, watts = power[name]
        if cell_master != inst["master"]:
            raise LayoutError(f"{name} is a {inst['master']} in the layout and a {cell_master} in the power report")
        x0, y0, x1, y1 = inst["box"]
        tile = find_tile(tiles, index, (x0 + x1) / 2, (y0 + y1) / 2)
        if tile is None:
            raise LayoutError(f"{name} at ({x0:.2f}, {y0:.2f}) lies in no channel or end gap")
        kind = classify(name, inst["master"], drivers)
        tile["power"][kind] += watts
        if watts > 0 or kind in ("root", "trunk", "gate", "clock"):
            tile["count"][kind] += 1
        if kind in ("root", "trunk", "gate"):
            tile["names"].append(name)
        if name in vdd_low:
            tile["vdd"] = max(tile["vdd"], arguments.supply - vdd_low[name])
            tile["vss"] = max(tile["vss"], vss_high[name])
        elif watts > 0:
            raise LayoutError(f"{name} draws power but has no IR drop")
        placed += 1
    print(f"power_map: {placed} standard cells in {len(tiles)} tiles", flush=True)

    # Compare each tile with the mean density of its channel
    channels = {}
    for tile in tiles:
        tile["total"] = sum(tile["power"].values())
        tile["area"] = area(tile["box"])
        tile["density"] = density(tile["total"], tile["area"])
        entry = channels.setdefault(tile["channel"], {"power": 0.0, "area": 0.0, "tiles": 0, "vdd": 0.0, "vss": 0.0})
        entry["power"] += tile["total"]
        entry["area"] += tile["area"]
        entry["tiles"] += 1
        entry["vdd"] = max(entry["vdd"], tile["vdd"])
        entry["vss"] = max(entry["vss"], tile["vss"])
    for entry in channels.values():
        entry["mean"] = density(entry["power"], entry["area"])
    for tile in tiles:
        tile["ratio"] = tile["density"] / channels[tile["channel"]]["mean"]

    print()
    print(f"{'channel':<9} {'tiles':>5} {'area_mm2':>8} {'mW':>7} {'mean mW/mm2':>11} {'max ratio':>9} "
          f"{'VDD mV':>6} {'VSS mV':>6}")
    for name, entry in channels.items():
        worst = max(tile["ratio"] for tile in tiles if tile["channel"] == name)
        print(f"{name:<9} {entry['tiles']:5d} {entry['area'] * 1e-6:8.3f} {entry['power'] * 1e3:7.2f} "
              f"{entry['mean']:11.1f} {worst:9.2f} {entry['vdd'] * 1e3:6.2f} {entry['vss'] * 1e3:6.2f}")
    total = sum(entry["power"] for entry in channels.values())
    print(f"all       {len(tiles):5d} {sum(e['area'] for e in channels.values()) * 1e-6:8.3f} {total * 1e3:7.2f}")

    ranked = sorted(tiles, key=lambda tile: -tile["ratio"])
    print(f"\nWorst {arguments.top} tiles against their channel's mean")
    print(HEADER)
    for tile in ranked[:arguments.top]:
        print(row_text(tile))

    print("\nTiles that hold the clock root, trunks and gates")
    print(HEADER)
    for tile in sorted((tile for tile in tiles if tile["names"]), key=lambda tile: -tile["ratio"]):
        print(row_text(tile))

    # Derive the limit from the IR budget
    limit, limits = derive_limit(tiles, channels, arguments)
    if arguments.limit is not None:
        limit = arguments.limit
        print(f"power_map: limit {limit:.2f} as given")
    flagged = [tile for tile in ranked if tile["ratio"] > limit]
    print(f"\n{len(flagged)} tiles over {limit:.2f} times their channel's mean")
    if flagged:
        print(HEADER)
    for tile in flagged:
        print(row_text(tile))
    over_ir = [tile for tile in ranked if tile["ratio"] > limits[tile["channel"]]]
    print(f"\n{len(over_ir)} tiles over their own channel's IR limit")
    if over_ir:
        print(HEADER)
    for tile in over_ir:
        print(row_text(tile))

    # Read each tile's worst Metal1 rail from the current check, at 1.25 times the load
    outside = rail_shares(tiles, index, read_rails(arguments.rails))
    by_rail = sorted(tiles, key=lambda tile: -tile["rail"])
    print(f"\nWorst {arguments.top} tiles by their Metal1 rails, share of the DC limit at 1.25 times the load")
    print(f"{'channel':<9} {'x_um':>7} {'y_um':>7} {'mW/mm2':>7} {'rail %':>7}  segment")
    for tile in by_rail[:arguments.top]:
        net, x, y = tile["rail_at"] or ("-", 0.0, 0.0)
        print(f"{tile['channel']:<9} {tile['box'][0]:7.1f} {tile['box'][1]:7.1f} {tile['density']:7.1f} "
              f"{tile['rail']:7.2f}  {net} ({x:.2f}, {y:.2f})")
    if outside[1]:
        net, x, y = outside[1]
        print(f"  outside the rows, where the rails join the ring: worst {outside[0]:.2f}% on {net} at ({x:.2f}, {y:.2f})")
    over_rail = [tile for tile in by_rail if tile["rail"] > arguments.current_budget]
    print(f"{len(over_rail)} tiles whose Metal1 rails carry over {arguments.current_budget:g}% of their DC limit")

    with open(arguments.tsv, "w") as stream:
        stream.write("channel\tx0_um\ty0_um\tx1_um\ty1_um\tpower_uw\tdensity_mw_mm2\tratio\tvdd_drop_mv\tvss_drop_mv\t"
                     + "\t".join(f"{kind}_uw" for kind in CLASSES) + "\trail_pct\tclock_cells\n")
        for tile in tiles:
            stream.write(f"{tile['channel']}\t" + "\t".join(f"{value:.2f}" for value in tile["box"])
                         + f"\t{tile['total'] * 1e6:.3f}\t{tile['density']:.3f}\t{tile['ratio']:.4f}"
                         + f"\t{tile['vdd'] * 1e3:.3f}\t{tile['vss'] * 1e3:.3f}\t"
                         + "\t".join(f"{tile['power'][kind] * 1e6:.3f}" for kind in CLASSES)
                         + f"\t{tile['rail']:.2f}\t{' '.join(tile['names'])}\n")
    print(f"\npower_map: wrote {arguments.tsv}")

    if arguments.png:
        draw(arguments.png, tiles, instances, masters, strips, core, drivers, limit)
        print(f"power_map: wrote {arguments.png}")
    if over_ir or over_rail:
        print(f"power_map: FAIL {len(over_ir)} tiles over their channel's IR limit, {len(over_rail)} with rails over "
              f"{arguments.current_budget:g}% of their DC limit")
        return 1
    print("power_map: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayoutError as error:
        print(f"power_map: FAIL {error}", file=sys.stderr)
        sys.exit(1)
