#!/usr/bin/env python3
# Hold repair cells by what they serve
import argparse
import csv
import re
import sys
from collections import defaultdict

import layout_data
from layout_data import LayoutError

COLUMNS = ["cell", "master", "sinks", "start", "end", "slack", "launch_clock", "capture_clock", "launch_tree",
           "capture_tree", "launch_early", "capture_late"]
TREE_COLUMNS = ["tree", "sinks", "early_mean", "late_mean", "late_min", "late_max"]
CLASSES = ("SRAM inputs", "scan shift (SCD)", "between trees", "other")


def read_table(path, columns):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise LayoutError(f"{path}: the header is not {' '.join(columns)}")
        rows = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise LayoutError(f"{path}:{number}: {len(row)} fields, {len(columns)} expected")
            rows.append(dict(zip(columns, row)))
    return rows


def short_tree(tree):
    if tree.startswith("port:"):
        return "port " + tree[5:]
    match = re.match(r"^u_core\.u_(\w+)\.u_(\w+)\.u_cell$", tree)
    if match:
        return f"{match.group(1)}.{match.group(2)}"
    return tree.replace("clock_", "")


def pin_kind(pin, instances, masters):
    """macro, scan, port or register/logic input, for a path's end pin."""
    if "/" not in pin:
        return "port"
    inst, name = pin.rsplit("/", 1)
    inst = layout_data.unescape(inst)
    if inst not in instances:
        raise LayoutError(f"the path pin {pin} is on no instance of the layout")
    if masters[instances[inst]["master"]]["class"][0] == "BLOCK":
        return "macro"
    if name in ("SCD", "SCE"):
        return "scan"
    return "cell"


def classify(paths, instances, masters):
    """Class, detail and the path that decided it, from the first mode with a hold path through the cell."""
    for mode, row in paths:
        if row["start"] == "-":
            continue
        end = pin_kind(row["end"], instances, masters)
        if end == "macro":
            return "SRAM inputs", f"{mode}", row
        if end == "scan":
            return "scan shift (SCD)", f"{mode}", row
        if end == "port":
            return "other", f"output port ({mode})", row
        if row["launch_tree"].startswith("port:"):
            return "other", f"input port ({mode})", row
        if row["launch_tree"] in ("-", "none") or row["capture_tree"] in ("-", "none"):
            raise LayoutError(f"{row['cell']}: no clock tree found at the ends of its {mode} path")
        if row["launch_tree"] != row["capture_tree"]:
            return "between trees", mode, row
        return "other", f"same tree ({mode})", row
    sinks = paths[0][1]["sinks"].split()
    if sinks and all(re.search(r"/(SCD|SCE)$", sink) for sink in sinks):
        return "scan shift (SCD)", "no hold path, sinks are scan inputs", None
    return "other", "no hold path in any mode", None


def main():
    parser = argparse.ArgumentParser(description="Hold repair cells by what they serve.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the power report")
    parser.add_argument("--modes", nargs="+", required=True, metavar="MODE=TSV",
                        help="hold_cells.tcl output of each mode, in the order to consult them")
    arguments = parser.parse_args()

    modes = []
    for item in arguments.modes:
        if "=" not in item:
            raise LayoutError(f"--modes takes MODE=TSV, not {item}")
        modes.append(item.split("=", 1))
    layout_data.require([arguments.def_file, *arguments.lef, arguments.power]
                        + [path for _, path in modes] + [path + ".trees" for _, path in modes])

    # Read the layout, the power and each mode's paths
    masters = layout_data.read_lefs(arguments.lef)
    header = layout_data.read_def_header(arguments.def_file)
    instances = layout_data.read_components(arguments.def_file, masters, header["dbu"])
    power = layout_data.read_power(arguments.power)
    hold = sorted(name for name in instances if name.startswith("hold"))
    if not hold:
        raise LayoutError(f"{arguments.def_file} holds no hold* cells")
    print(f"hold_cells: {len(hold)} hold cells in {arguments.def_file}", flush=True)
    tables = {}
    trees = {}
    for mode, path in modes:
        rows = {row["cell"]: row for row in read_table(path, COLUMNS)}
        if set(rows) != set(hold):
            extra = sorted(set(rows) - set(hold))[:1] or sorted(set(hold) - set(rows))[:1]
            raise LayoutError(f"{path} does not list exactly the layout's hold cells, e.g. {extra[0]}")
        tables[mode] = rows
        trees[mode] = {row["tree"]: row for row in read_table(path + ".trees", TREE_COLUMNS)}

    # Classify each cell by the first mode with a hold path through it
    summary = {kind: {"cells": 0, "area": 0.0, "power": 0.0, "masters": defaultdict(int)} for kind in CLASSES}
    details = defaultdict(lambda: {"cells": 0, "area": 0.0, "power": 0.0})
    pairs = defaultdict(lambda: {"cells": 0, "area": 0.0, "power": 0.0, "skews": [], "slack": 1e9})
    sram_pins = defaultdict(int)
    for name in hold:
        master = instances[name]["master"]
        width, height = masters[master]["size"]
        if name not in power:
            raise LayoutError(f"{name} has no power in {arguments.power}")
        watts = power[name][1]
        kind, detail, row = classify([(mode, tables[mode][name]) for mode, _ in modes], instances, masters)
        entry = summary[kind]
        entry["cells"] += 1
        entry["area"] += width * height
        entry["power"] += watts
        entry["masters"][master] += 1
        key = (kind, detail if kind == "other" else "")
        details[key]["cells"] += 1
        details[key]["area"] += width * height
        details[key]["power"] += watts
        if kind == "SRAM inputs":
            sram_pins[re.sub(r"\[\d+\]$", "", row["end"].rsplit("/", 1)[1])] += 1
        if row is not None and not row["launch_tree"].startswith("port:") and row["capture_late"] != "-":
            pair = pairs[(kind, detail, row["launch_clock"], row["launch_tree"], row["capture_tree"])]
            pair["cells"] += 1
            pair["area"] += width * height
            pair["power"] += watts
            pair["skews"].append(float(row["capture_late"]) - float(row["launch_early"]))
            pair["slack"] = min(pair["slack"], float(row["slack"]))

    total_cells = sum(entry["cells"] for entry in summary.values())
    total_area = sum(entry["area"] for entry in summary.values())
    total_power = sum(entry["power"] for entry in summary.values())
    print(f"\n{'class':<18} {'cells':>6} {'area um2':>9} {'power uW':>9} {'share':>6}  masters")
    for kind in CLASSES:
        entry = summary[kind]
        masters_text = ", ".join(f"{master.replace('sg13g2_', '')} {count}"
                                 for master, count in sorted(entry["masters"].items(), key=lambda item: -item[1]))
        print(f"{kind:<18} {entry['cells']:6d} {entry['area']:9.1f} {entry['power'] * 1e6:9.2f} "
              f"{100 * entry['power'] / total_power:5.1f}%  {masters_text}")
    print(f"{'all':<18} {total_cells:6d} {total_area:9.1f} {total_power * 1e6:9.2f}")

    print(f"\n{'other, by reason':<36} {'cells':>6} {'area um2':>9} {'power uW':>9}")
    for (kind, detail), entry in sorted(details.items(), key=lambda item: -item[1]["cells"]):
        if kind == "other":
            print(f"{detail:<36} {entry['cells']:6d} {entry['area']:9.1f} {entry['power'] * 1e6:9.2f}")

    print("\nSRAM inputs by macro pin: " + ", ".join(f"{pin} {count}" for pin, count in
                                                      sorted(sram_pins.items(), key=lambda item: -item[1])))

    # Each pair of trees with the skew behind its hold cells
    print("\nPairs of trees: path skew = capture clock (late) - launch clock (early) at the registers of each cell's"
          "\nworst hold path, mean (range), before the common-path credit that the slack takes;"
          "\ntree skew = capture tree - launch tree, mean late arrivals")
    for kind in ("between trees", "SRAM inputs", "scan shift (SCD)", "other"):
        print(f"\n{kind}")
        print(f"{'mode':<6} {'clock':<9} {'launch tree':<21} {'capture tree':<21} {'cells':>5} {'area um2':>8} "
              f"{'power uW':>8} {'path skew ns':>16} {'tree skew ns':>12} {'worst slack':>11}")
        ranked = sorted(((key, pair) for key, pair in pairs.items() if key[0] == kind), key=lambda item: -item[1]["cells"])
        shown = ranked if kind == "between trees" else ranked[:12]
        for (_, mode, clock, launch, capture), pair in shown:
            mode = mode.split()[-1].strip("()")
            skews = pair["skews"]
            launch_tree = trees[mode].get(launch)
            capture_tree = trees[mode].get(capture)
            if launch_tree is None or capture_tree is None:
                raise LayoutError(f"{mode}: no arrival table for the tree {launch if launch_tree is None else capture}")
            tree_skew = float(capture_tree["late_mean"]) - float(launch_tree["late_mean"])
            print(f"{mode:<6} {clock:<9} {short_tree(launch):<21} {short_tree(capture):<21} {pair['cells']:5d} "
                  f"{pair['area']:8.1f} {pair['power'] * 1e6:8.2f} {sum(skews) / len(skews):6.3f} "
                  f"({min(skews):.2f}-{max(skews):.2f}) {tree_skew:12.3f} {pair['slack']:11.3f}")
        if len(ranked) > len(shown):
            rest = ranked[len(shown):]
            print(f"... {len(rest)} more pairs with {sum(pair['cells'] for _, pair in rest)} cells")

    print("\nTree arrivals at the fast corner (ns): registers, early and late mean")
    for mode, table in trees.items():
        for tree, row in sorted(table.items(), key=lambda item: float(item[1]["late_mean"])):
            print(f"{mode:<6} {short_tree(tree):<21} {int(row['sinks']):5d} {float(row['early_mean']):7.3f} "
                  f"{float(row['late_mean']):7.3f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayoutError as error:
        print(f"hold_cells: FAIL {error}", file=sys.stderr)
        sys.exit(1)
