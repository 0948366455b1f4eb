# DRC markers by rule, owner and cell
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

# Owners of the cells placed in the top cell, by name
OWNERS = [
    (r"^(sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+)$", "kit pad"),
    (r"^(sg13g2_\w+|RM_IHPSG13_\w+)$", "kit cell"),
    (r"^VIA_\w+$", "flow"),
    (r"^sealring_top$", "flow"),
    (r"^(Met\d_[MS]_FILL_CELL|TM\d_FILL_CELL)$", "flow"),
    (r"^PIPIT_FILL_\w+$", "flow"),
]

# Layers that each rule family reads, by the deck's layer names
METALS = {"M1": "metal1", "M2": "metal2", "M3": "metal3", "M4": "metal4", "M5": "metal5",
          "TM1": "topmetal1", "TM2": "topmetal2"}
FAMILIES = {
    "NW": ["nwell_drw"], "PWB": ["pwell_block", "nwell_drw"], "NBL": ["nbulay_drw"], "NBLB": ["nbulay_block"],
    "Act": ["activ_drw"], "AFil": ["activ_filler"], "TGO": ["thickgateox_drw"], "Gat": ["gatpoly_drw"],
    "GFil": ["gatpoly_filler"], "pSD": ["psd_drw"], "nSDB": ["nsd_block"], "Cnt": ["cont_drw"],
    "CntB": ["cont_drw"], "Sal": ["salblock_drw"], "EXTB": ["extblock_drw"], "LBE": ["lbe_drw"],
    "LU": ["activ_drw", "nwell_drw", "psd_drw", "nsd_drw"], "MIM": ["mim_drw"], "Seal": ["edgeseal_drw"],
    "Pad": ["dfpad_drw", "passiv_drw", "topmetal2_drw"], "Padc": ["dfpad_drw", "passiv_drw"],
    "Rsil": ["res_drw", "gatpoly_drw"], "Rppd": ["res_drw", "gatpoly_drw"], "Rhi": ["res_drw", "gatpoly_drw"],
    "V1": ["via1_drw"], "V2": ["via2_drw"], "V3": ["via3_drw"], "V4": ["via4_drw"],
    "TV1": ["topvia1_drw"], "TV2": ["topvia2_drw"],
    "Slt": [f"{name}_drw" for name in METALS.values()] + [f"{name}_slit" for name in METALS.values()],
}
for short, name in METALS.items():
    FAMILIES[short] = [f"{name}_drw"]
    FAMILIES[f"{short}Fil"] = [f"{name}_filler"]


def fail(text, code=1):
    print(f"drc_markers: FAIL {text}", flush=True)
    sys.exit(code)


def read_layer_names(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the deck's layer list: {error}", 2)
    names = {name: (int(number), int(datatype))
             for name, number, datatype in re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", text, re.M)}
    if not names:
        fail(f"no layers in {path}", 2)
    return names


def rule_layers(rule, names):
    match = re.match(r"^(\w+?)_(Offgrid|Angle\w*)$", rule)
    if match:
        wanted = [match.group(1)]
    elif re.match(r"^Pad\.fR_(\w+)$", rule):
        metal = METALS.get(rule.split("_", 1)[1])
        wanted = [f"{metal}_drw", "dfpad_drw"] if metal else []
    else:
        wanted = FAMILIES.get(re.split(r"[._]", rule, 1)[0], [])
    if not wanted or any(name not in names for name in wanted):
        return None
    return [names[name] for name in wanted]


def owner_of(name, top_name):
    # Shapes drawn in the top cell itself are the flow's wires, straps and fill
    if name == top_name:
        return "flow"
    for pattern, owner in OWNERS:
        if re.match(pattern, name):
            return owner
    return None


def marker_region(item, dbu):
    region = db.Region()
    for value in item.each_value():
        if value.is_polygon():
            region.insert(value.polygon().to_itype(dbu))
        elif value.is_box():
            region.insert(value.box().to_itype(dbu))
        elif value.is_edge_pair():
            pair = value.edge_pair().to_itype(dbu)
            region.insert(pair.bbox().enlarged(1, 1))
        elif value.is_edge():
            region.insert(value.edge().to_itype(dbu).bbox().enlarged(1, 1))
    return region


def top_children(layout, top, cell_index, memo):
    # Find the cells placed in the top cell that hold this cell
    if cell_index in memo:
        return memo[cell_index]
    found = set()
    for parent in layout.cell(cell_index).each_parent_cell():
        if parent == top.cell_index():
            found.add(layout.cell(cell_index).name)
        else:
            found |= top_children(layout, top, parent, memo)
    memo[cell_index] = found
    return found


def attribute(layout, top, cell, region, layers, memo):
    # Collect the cells whose shapes on the rule's layers touch the marker
    cells = set()
    search = region.bbox().enlarged(1, 1)
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None or index < 0:
            continue
        shapes = db.RecursiveShapeIterator(layout, cell, index, search, False)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_polygon() or shape.is_box() or shape.is_path():
                touched = db.Region(shape.polygon.transformed(shapes.trans())).interacting(region)
                if not touched.is_empty():
                    if cell.cell_index() != top.cell_index():
                        cells |= top_children(layout, top, cell.cell_index(), memo) or {cell.name}
                    elif shapes.path():
                        cells.add(shapes.path()[0].inst().cell.name)
                    else:
                        cells.add(top.name)
            shapes.next()
    return cells


def main():
    parser = argparse.ArgumentParser(description="Sort DRC markers by rule, owner and cell")
    parser.add_argument("gds")
    parser.add_argument("lyrdb", nargs="+")
    parser.add_argument("--top", default="pipit_chip")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/layers_def.drc"))
    parser.add_argument("--flow-clean", action="store_true", help="fail on any marker on the flow's shapes")
    arguments = parser.parse_args()

    names = read_layer_names(arguments.deck)

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        fail(f"cannot read {arguments.gds}: {error}", 2)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds} has no cell {arguments.top}", 2)
    print(f"drc_markers: read {arguments.gds}, {layout.cells()} cells", flush=True)

    table = collections.Counter()
    faults = []
    memo = {}
    total = 0
    for path in arguments.lyrdb:
        # Read the markers
        report = rdb.ReportDatabase("")
        try:
            report.load(path)
        except Exception as error:
            fail(f"cannot read {path}: {error}", 2)
        if report.top_cell_name and report.top_cell_name != arguments.top:
            fail(f"{path} is for {report.top_cell_name}, not {arguments.top}", 2)
        count = 0

        # Attribute each marker
        for item in report.each_item():
            count += 1
            rule = report.category_by_id(item.category_id()).name()
            cell_name = report.cell_by_id(item.cell_id()).name()
            cell = layout.cell(cell_name)
            region = marker_region(item, layout.dbu)
            layers = rule_layers(rule, names)
            where = f"{rule} in {cell_name} at {region.bbox().to_dtype(layout.dbu)}"
            if layers is None:
                faults.append(f"{where}: no layers known for this rule")
                continue
            if cell is None or region.is_empty():
                faults.append(f"{where}: no such cell or no marker shape")
                continue
            cells = attribute(layout, top, cell, region, layers, memo)
            owners = {owner_of(name, top.name) for name in cells}
            if not cells or None in owners:
                faults.append(f"{where}: lies on {sorted(cells) or 'no shape'}")
                continue
            table[(rule, " + ".join(sorted(owners)), " + ".join(sorted(cells)))] += 1
        total += count
        print(f"drc_markers: {path}: {count} markers", flush=True)

    # Print the table
    width = max([len(rule) for rule, _, _ in table] + [4])
    print(f"{'rule':<{width}}  {'owner':<20}  {'count':>6}  cell")
    for (rule, owner, cells), count in sorted(table.items()):
        print(f"{rule:<{width}}  {owner:<20}  {count:>6}  {cells}")
    by_owner = collections.Counter()
    for (_, owner, _), count in table.items():
        by_owner[owner] += count
    counts = [f"{owner} {count}" for owner, count in sorted(by_owner.items())]
    counts += [f"unattributed {len(faults)}", f"total {total}"]
    print("drc_markers: " + ", ".join(counts))

    for fault in faults[:20]:
        print(f"drc_markers: unattributed: {fault}")
    if faults:
        fail(f"{len(faults)} of {total} markers not attributed")
    flow = sum(count for (_, owner, _), count in table.items() if "flow" in owner)
    if arguments.flow_clean and flow:
        fail(f"{flow} markers on the flow's shapes")
    print("drc_markers: every marker attributed")


if __name__ == "__main__":
    main()
