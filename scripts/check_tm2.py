# TopMetal2 wide-line spacing check
import argparse
import os
import sys

import klayout.db as db

# The kit's TM2.bR: lines wider than WIDE that run side by side for more than RUN need SPACE between them
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
TM2_GDS = (134, 0)


def fail(text):
    print(f"check_tm2: FAIL {text}")
    sys.exit(1)


def load(arguments):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if arguments.gds:
        layout.read(arguments.gds, options)
        index = layout.find_layer(db.LayerInfo(*TM2_GDS))
        index = None if index is None or index < 0 else index
        source = arguments.gds
    else:
        config = db.LEFDEFReaderConfiguration()
        config.lef_files = arguments.lef
        config.read_lef_with_def = False
        config.produce_cell_outlines = False
        config.produce_placement_blockages = False
        config.produce_regions = False
        config.produce_via_geometry = True
        config.produce_pins = True
        config.produce_obstructions = False
        config.produce_routing = True
        config.produce_special_routing = True
        config.produce_lef_pins = True
        config.macro_resolution_mode = 1
        options.lefdef_config = config
        layout.read(arguments.def_file, options)
        # Gather wires, special wires, vias' plates and pins of TopMetal2 onto one layer
        index = layout.layer()
        for candidate in layout.layer_indexes():
            info = layout.get_info(candidate)
            if candidate != index and info.name.split(".")[0] == "TopMetal2":
                print(f"check_tm2: taking {info.name}")
                layout.copy_layer(candidate, index)
        source = arguments.def_file
    if index is None:
        fail(f"{source} has no TopMetal2 shape")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{source} has {len(tops)} top cells, not one")
    return layout, tops[0], index, source


def main():
    parser = argparse.ArgumentParser(description="Spacing of wide TopMetal2 lines that run side by side.")
    parser.add_argument("--def", dest="def_file", help="DEF with the supply straps and rings")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the DEF, technology first")
    parser.add_argument("--gds", help="GDS, in place of the DEF")
    parser.add_argument("--report", help="file for the places that fail")
    arguments = parser.parse_args()
    if not arguments.gds and not arguments.def_file:
        fail("give --def or --gds")
    for path in [arguments.gds or arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Merge every TopMetal2 shape of the layout
    layout, top, index, source = load(arguments)
    print(f"check_tm2: reading TopMetal2 from {source}")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"{source} has no TopMetal2 shape")
    dbu = layout.dbu
    print(f"check_tm2: {metal.count()} merged TopMetal2 polygons")

    # Find the lines wider than the rule's width
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    print(f"check_tm2: {wide.count()} polygons hold lines wider than {WIDE_UM:g} um")

    # Measure spacing where the run is long, and keep the pairs that touch a wide line
    def beside_wide(distance_um):
        pairs = metal.space_check(int(round(distance_um / dbu)), False, db.Metrics.Projection, None,
                                  int(round(RUN_UM / dbu)), None)
        found = []
        for pair in pairs.each():
            sides = [db.Region(edge.bbox().enlarged(1, 1)) for edge in (pair.first, pair.second)]
            if any(not (side & wide).is_empty() for side in sides):
                found.append(pair)
        return pairs, found

    pairs, faults = beside_wide(SPACE_UM)
    _, near = beside_wide(4 * SPACE_UM)
    if near:
        print(f"check_tm2: closest wide-line spacing over a run of {RUN_UM:g} um is "
              f"{min(pair.distance() for pair in near) * dbu:.3f} um")
    else:
        print(f"check_tm2: no wide line has a neighbour within {4 * SPACE_UM:g} um over {RUN_UM:g} um")
    print(f"check_tm2: {pairs.count()} places closer than {SPACE_UM:g} um over more than {RUN_UM:g} um, "
          f"{len(faults)} of them beside a wide line")

    # Report the worst places
    lines = []
    for pair in sorted(faults, key=lambda pair: pair.distance()):
        box = pair.bbox()
        lines.append(f"{pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
                     f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.writelines(line + "\n" for line in lines)
    for line in lines[:10]:
        print(f"check_tm2:   {line}")
    print(f"FIGURE tm2_wide_spacing_faults {len(faults)}")
    if faults:
        print(f"check_tm2: FAIL {len(faults)} places break the wide-line spacing")
        return 1
    print("check_tm2: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
