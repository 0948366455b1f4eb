# Base-layer fill against metal: strip a GDS of layers, or compare the Activ and GatPoly fill of two filled GDS files
#
# Run by KLayout (klayout -zz -r scripts/feol_fill_check.py -rd mode=...):
#   mode=strip   in_file, out_file, layers ("8/22 10/22" ...): every shape on those layers goes, in every cell
#   mode=compare a_file, b_file: the Activ and GatPoly fill (layers 1/22 and 5/22, flattened) of both must be equal
# make spares-feol-check strips the kit's metal fill from every metal layer of the GDS that the project's fill step
# reads, runs that step again and compares: the base-layer fill must come out the same, since it reads no metal. (With
# the wiring stripped too, the step stops on the metal density limits and writes nothing.) Its fault strips NWell, a
# base layer that the fill keeps clear of, and the comparison must then fail.
import sys

import pya

mode = globals().get("mode", "")


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


if mode == "strip":
    layout = load(in_file)
    pairs = {tuple(int(part) for part in word.split("/")) for word in layers.split()}
    removed = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in pairs:
            for cell in layout.each_cell():
                removed += cell.shapes(index).size()
                cell.shapes(index).clear()
    layout.write(out_file)
    if removed == 0:
        print(f"feol_fill_check: FAIL no shape on layers {sorted(pairs)} in {in_file}")
        sys.exit(1)
    print(f"feol_fill_check: removed {removed} shapes on layers {sorted(pairs)}, wrote {out_file}")
elif mode == "compare":
    regions = []
    for path in (a_file, b_file):
        layout = load(path)
        top = layout.top_cell()
        fill = {}
        for number in (1, 5):
            index = layout.find_layer(number, 22)
            fill[number] = pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()
            fill[number].merge()
        regions.append(fill)
        print(f"feol_fill_check: {path}: Activ fill {fill[1].area() * layout.dbu ** 2 / 1e6:.4f} mm2, "
              f"GatPoly fill {fill[5].area() * layout.dbu ** 2 / 1e6:.4f} mm2")
    differ = False
    for number in (1, 5):
        if regions[0][number].is_empty():
            print(f"feol_fill_check: FAIL no fill on layer {number}/22 in {a_file}")
            differ = True
        xor = regions[0][number] ^ regions[1][number]
        if not xor.is_empty():
            print(f"feol_fill_check: FAIL the fill on layer {number}/22 differs over {xor.count()} shapes")
            differ = True
    if differ:
        sys.exit(1)
    print("feol_fill_check: PASS the Activ and GatPoly fill is the same without the metal")
else:
    print("feol_fill_check: FAIL give mode=strip or mode=compare")
    sys.exit(1)
