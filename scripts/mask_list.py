#!/usr/bin/env python3
"""Mask list of a metal-only change"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from decimal import Decimal

try:
    import klayout.db as db
except ImportError:
    print("mask_list: FAIL the klayout Python module is missing")
    sys.exit(2)

ROUTING = {f"Metal{index}" for index in range(1, 6)} | {f"Via{index}" for index in range(1, 5)} \
    | {"TopMetal1", "TopMetal2", "TopVia1", "TopVia2"}
PDK_ROOT = os.environ.get("PDK_ROOT", "")
FLOW_HOME = os.environ.get("FLOW_HOME", "")


def fail(message, code=2):
    print(f"mask_list: FAIL {message}", flush=True)
    sys.exit(code)


def progress(message):
    print(f"mask_list: {message}", flush=True)


def read_names(lyp_path, map_path):
    names = {}

    # take names from the layer properties first
    if lyp_path:
        try:
            tree = ElementTree.parse(lyp_path)
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read the layer properties {lyp_path}: {error}")
        for entry in tree.iter("properties"):
            match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            name = (entry.findtext("name") or "").strip()
            if match and name:
                names.setdefault((int(match.group(1)), int(match.group(2))), name)

    # add what only the stream map names
    if map_path:
        try:
            with open(map_path) as stream:
                lines = stream.readlines()
        except OSError as error:
            fail(f"cannot read the layer map {map_path}: {error}")
        for line in lines:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#") or fields[0] == "NAME":
                continue
            if fields[2].isdigit() and fields[3].isdigit():
                names.setdefault((int(fields[2]), int(fields[3])), fields[0])

    if not names:
        fail("no layer names were read, so no layer can be classified")
    return names


def classify(name):
    return "metal/via" if name and name.split(".")[0] in ROUTING else "base"


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")

    # find the top cell
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, give one with --top")
        top = tops[0]
    return layout, top


def geometry_layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def shapes_iterator(layout, top, index):
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    return iterator


def compare_layer(before, after, key, dbu, tile, threads):
    layouts = []
    for layout, top, indexes in (before, after):
        index = indexes.get(key)
        if index is None:
            index = layout.layer(db.LayerInfo(*key))
        layouts.append((layout, top, index))

    # skip a layer that holds no geometry in either layout
    if all(shapes_iterator(*entry).at_end() for entry in layouts):
        return 0, None

    # compare the flattened geometry tile by tile
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.input("before", shapes_iterator(*layouts[0]))
    processor.input("after", shapes_iterator(*layouts[1]))
    changed = db.Region()
    processor.output("changed", changed)
    processor.queue("_output(changed, before ^ after)")
    processor.execute(f"mask_list {key[0]}/{key[1]}")
    if changed.is_empty():
        return 0, None
    return changed.area(), changed.bbox()


def area_text(area, dbu):
    square = Decimal(repr(dbu)) ** 2
    return f"{(area * square).quantize(Decimal('0.000001')):.6f}"


def extent_text(box, dbu):
    if box is None:
        return ""
    unit = Decimal(repr(dbu))
    corners = [(Decimal(x) * unit).normalize() for x in (box.left, box.bottom, box.right, box.top)]
    return "({:f}, {:f}) to ({:f}, {:f})".format(*corners)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def shown_path(path):
    return os.path.basename(path) if os.path.isabs(path) else os.path.normpath(path)


def write_list(path, arguments, top_name, results, failures):
    changed = [entry for entry in results if entry["area"]]
    unchanged = [entry for entry in results if not entry["area"]]
    lines = ["Mask list", "=========", ""]
    lines.append(f"The flattened geometry of ``{shown_path(arguments.after)}`` is compared with that of "
                 f"``{shown_path(arguments.before)}``, top cell ``{top_name}``, on each of the "
                 f"{len(results)} GDS layers found in either file.")
    lines.append("A layer is listed as changed when the XOR of the two is not empty.")
    lines.append("Texts are not compared, because they make no mask.")
    lines.append("")
    if failures:
        names = ", ".join(f"{entry['name']} ({entry['gds']})" for entry in failures)
        lines.append(f"The change is not metal-only, because these base layers differ: {names}.")
    else:
        lines.append("No base layer differs, so the change is metal-only.")
    lines += ["", "Changed layers", "--------------", ""]
    if changed:
        lines += table(["Layer", "GDS", "Kind", "XOR area (um2)", "Extent (um)"],
                       [[entry["name"], entry["gds"], entry["kind"], entry["area_text"], entry["extent"]]
                        for entry in changed])
    else:
        lines.append("No layer differs.")
    lines += ["", "Unchanged layers", "----------------", ""]
    if unchanged:
        lines += table(["Layer", "GDS", "Kind"], [[entry["name"], entry["gds"], entry["kind"]] for entry in unchanged])
    else:
        lines.append("Every layer differs.")
    lines.append("")

    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two layouts.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", help="top cell (default: the only top cell of --before)")
    parser.add_argument("--lyp", default=os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
                        if PDK_ROOT else None)
    parser.add_argument("--map", default=os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/sg13g2.map")
                        if FLOW_HOME else None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=500.0, help="tile size in um")
    arguments = parser.parse_args()
    started = time.monotonic()

    # remove an old list so that a failed run leaves none behind
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    names = read_names(arguments.lyp, arguments.map)
    for path in (arguments.before, arguments.after):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    # read both layouts
    progress(f"reading {arguments.before}")
    before, before_top = read_layout(arguments.before, arguments.top)
    top_name = before_top.name
    progress(f"reading {arguments.after}")
    after, after_top = read_layout(arguments.after, top_name)
    before_layers = geometry_layers(before)
    after_layers = geometry_layers(after)
    keys = sorted(set(before_layers) | set(after_layers))
    if not keys:
        fail("neither file holds a layer")
    dbu = min(before.dbu, after.dbu)
    progress(f"top cell {top_name}, {len(keys)} layers, database unit {dbu} um, {arguments.threads} threads, "
             f"tiles of {arguments.tile:g} um")

    # compare each layer
    results = []
    for number, key in enumerate(keys, 1):
        layer_started = time.monotonic()
        name = names.get(key, "")
        area, box = compare_layer((before, before_top, before_layers), (after, after_top, after_layers), key, dbu,
                                  arguments.tile, arguments.threads)
        entry = {"name": name or "(unnamed)", "gds": f"{key[0]}/{key[1]}", "kind": classify(name), "area": area,
                 "area_text": area_text(area, dbu), "extent": extent_text(box, dbu)}
        results.append(entry)
        state = f"changed, {entry['area_text']} um2" if area else "unchanged"
        progress(f"{number}/{len(keys)} {entry['gds']} {entry['name']} ({entry['kind']}): {state} "
                 f"in {time.monotonic() - layer_started:.1f} s")

    # write the list and judge it
    failures = [entry for entry in results if entry["area"] and entry["kind"] == "base"]
    write_list(arguments.out, arguments, top_name, results, failures)
    changed = sum(1 for entry in results if entry["area"])
    progress(f"{changed} of {len(results)} layers changed, list in {arguments.out}, "
             f"{time.monotonic() - started:.0f} s")
    for entry in failures:
        print(f"mask_list: FAIL base layer {entry['name']} ({entry['gds']}) differs by {entry['area_text']} um2 "
              f"at {entry['extent']}")
    if failures:
        sys.exit(1)
    print("mask_list: PASS no base layer differs")


if __name__ == "__main__":
    main()
